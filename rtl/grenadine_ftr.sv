// TRS fine-timing refiner top level.
module grenadine_ftr #(
    parameter int BUTTERFLIES = 1
) (
    // LANES
    input  logic        rx_clk0,
    input  logic [11:0] lane0_iq,
    input  logic        lane0_strobe,
    input  logic        rx_clk1,
    input  logic [11:0] lane1_iq,
    input  logic        lane1_strobe,
    input  logic        rx_clk2,
    input  logic [11:0] lane2_iq,
    input  logic        lane2_strobe,
    input  logic        rx_clk3,
    input  logic [11:0] lane3_iq,
    input  logic        lane3_strobe,

    // CORE CLOCK AND RESET
    input  logic        core_clk,
    input  logic        core_rst_n,

    // TEST
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out,

    // AHB-LITE
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        hsel,
    input  logic [11:0] haddr,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [31:0] hwdata,
    input  logic        hready,
    output logic [31:0] hrdata,
    output logic        hreadyout,
    output logic        hresp,

    // SSB HANDOFF
    input  logic        ssb_valid,
    output logic        ssb_ready,
    input  logic [9:0]  ssb_cell_id,
    input  logic [4:0]  ssb_slot,
    input  logic [18:0] ssb_slot_start,
    input  logic [15:0] ssb_freq,

    // REPORT
    output logic        rpt_valid,
    input  logic        rpt_ready,
    output logic [15:0] rpt_timing,
    output logic [23:0] rpt_freq,
    output logic [7:0]  rpt_status
);

    // RESETS
    logic core_reset_n;                          // synchronised core reset, timed at both edges

    reset_sync #(
        .ASYNC_ASSERT (1'b0)
    ) u_core_reset_sync (
        .clk       (core_clk),
        .rst_in_n  (core_rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_reset_n)
    );

    // LANE PINS
    logic [3:0]       rx_clk;
    logic [3:0][11:0] lane_iq;
    logic [3:0]       lane_strobe;

    assign rx_clk      = {rx_clk3, rx_clk2, rx_clk1, rx_clk0};
    assign lane_iq     = {lane3_iq, lane2_iq, lane1_iq, lane0_iq};
    assign lane_strobe = {lane3_strobe, lane2_strobe, lane1_strobe, lane0_strobe};

    // LANE SIGNALS
    logic [3:0]       lane_hold;
    logic [3:0]       lane_present;
    logic [3:0]       lane_overflow;
    logic [3:0]       sample_valid;
    logic [3:0]       sample_strobe;
    logic [3:0][19:0] sample_index;
    logic [3:0][11:0] sample_re;
    logic [3:0][11:0] sample_im;
    logic [3:0][1:0]  window_write;
    logic [3:0][1:0]  window_first;
    logic [3:0][1:0]  derot_write;
    logic [3:0][15:0] derot_re;
    logic [3:0][15:0] derot_im;

    // OCCASION SETTINGS
    logic [23:0] freq_occ;
    logic [19:0] window_start0;
    logic [19:0] window_start1;
    logic [23:0] phase0;
    logic [23:0] phase1;
    logic [31:0] cycle_count;
    logic [3:0][5:0] lane_offset;
    logic [18:0] frame_len;

    // LANES
    for (genvar l = 0; l < 4; l++) begin : g_lane
        logic             lane_reset_in_n;
        logic             lane_rst_n;
        logic [3:0]       wr_gray;
        logic [3:0]       rd_gray;
        logic [7:0][24:0] entries;
        logic             rx_overflow;

        // The core holds a stalled lane in reset while it flushes it.
        // lane_hold is a scan flop, so test mode keeps it off the reset to avoid clearing the lane while shifting.
        assign lane_reset_in_n = core_rst_n & (test_mode | ~lane_hold[l]);

        reset_sync #(
            .ASYNC_ASSERT (1'b1)
        ) u_lane_reset_sync (
            .clk       (rx_clk[l]),
            .rst_in_n  (lane_reset_in_n),
            .test_mode (test_mode),
            .rst_out_n (lane_rst_n)
        );

        lane_rx u_lane_rx (
            .rx_clk      (rx_clk[l]),
            .rst_n       (lane_rst_n),
            .lane_iq     (lane_iq[l]),
            .lane_strobe (lane_strobe[l]),
            .rd_gray     (rd_gray),
            .wr_gray     (wr_gray),
            .entries     (entries),
            .overflow    (rx_overflow)
        );

        lane_align u_lane_align (
            .clk           (core_clk),
            .rst_n         (core_reset_n),
            .wr_gray       (wr_gray),
            .entries       (entries),
            .rx_overflow   (rx_overflow),
            .rd_gray       (rd_gray),
            .lane_hold     (lane_hold[l]),
            .lane_offset   (lane_offset[l]),
            .frame_len     (frame_len),
            .sample_valid  (sample_valid[l]),
            .sample_strobe (sample_strobe[l]),
            .sample_index  (sample_index[l]),
            .sample_re     (sample_re[l]),
            .sample_im     (sample_im[l]),
            .present       (lane_present[l]),
            .overflow      (lane_overflow[l])
        );

        derotator u_derotator (
            .clk       (core_clk),
            .rst_n     (core_reset_n),
            .scan_en   (scan_en),
            .in_write  (window_write[l]),
            .in_first  (window_first[l]),
            .in_re     (sample_re[l]),
            .in_im     (sample_im[l]),
            .freq      (freq_occ),
            .phase0    (phase0),
            .phase1    (phase1),
            .out_write (derot_write[l]),
            .out_re    (derot_re[l]),
            .out_im    (derot_im[l])
        );
    end

    // MEMORY REQUESTS
    logic [3:0][1:0]       capture_cap_men;
    logic [3:0][1:0]       capture_cap_wen;
    logic [3:0][1:0][8:0]  capture_cap_addr;
    logic [3:0][1:0][63:0] capture_cap_din;
    logic [3:0][1:0][63:0] capture_cap_bm;

    logic [3:0][1:0]       fft_cap_men;
    logic [3:0][1:0]       fft_cap_wen;
    logic [3:0][1:0][8:0]  fft_cap_addr;
    logic [3:0][1:0][63:0] fft_cap_din;
    logic [3:0][1:0][63:0] fft_cap_bm;
    logic [1:0]            fft_comb_a_men;
    logic [1:0]            fft_comb_a_wen;
    logic [1:0][8:0]       fft_comb_a_addr;
    logic [1:0][31:0]      fft_comb_a_din;
    logic [1:0]            fft_comb_b_men;
    logic [1:0]            fft_comb_b_wen;
    logic [1:0][8:0]       fft_comb_b_addr;
    logic [1:0][31:0]      fft_comb_b_din;

    logic [3:0][1:0]       update_cap_men;
    logic [3:0][1:0]       update_cap_wen;
    logic [3:0][1:0][8:0]  update_cap_addr;
    logic [3:0][1:0][63:0] update_cap_din;
    logic [3:0][1:0][63:0] update_cap_bm;
    logic [1:0]            update_comb_a_men;
    logic [1:0]            update_comb_a_wen;
    logic [1:0][8:0]       update_comb_a_addr;
    logic [1:0][31:0]      update_comb_a_din;
    logic [1:0]            update_comb_b_men;
    logic [1:0]            update_comb_b_wen;
    logic [1:0][8:0]       update_comb_b_addr;
    logic [1:0][31:0]      update_comb_b_din;

    logic [3:0][1:0]       profile_cap_men;
    logic [3:0][1:0]       profile_cap_wen;
    logic [3:0][1:0][8:0]  profile_cap_addr;
    logic [3:0][1:0][63:0] profile_cap_din;
    logic [3:0][1:0][63:0] profile_cap_bm;

    logic [1:0]            register_comb_b_men;
    logic [1:0]            register_comb_b_wen;
    logic [1:0][8:0]       register_comb_b_addr;
    logic [1:0][31:0]      register_comb_b_din;

    logic [3:0][1:0][63:0] cap_rdata;
    logic [1:0][31:0]      comb_a_rdata;
    logic [1:0][31:0]      comb_b_rdata;

    // CAPTURE
    logic        arm;
    logic        capture_write;
    logic        capture_done;
    logic [3:0]  capture_left_out;
    logic [3:0][31:0] capt_cycle;

    capture_ctrl u_capture_ctrl (
        .clk           (core_clk),
        .rst_n         (core_reset_n),
        .scan_en       (scan_en),
        .arm           (arm),
        .start0        (window_start0),
        .start1        (window_start1),
        .cycle_count   (cycle_count),
        .lane_present  (lane_present),
        .sample_valid  (sample_valid),
        .sample_strobe (sample_strobe),
        .sample_index  (sample_index),
        .window_write  (window_write),
        .window_first  (window_first),
        .derot_write   (derot_write),
        .derot_re      (derot_re),
        .derot_im      (derot_im),
        .cap_men       (capture_cap_men),
        .cap_wen       (capture_cap_wen),
        .cap_addr      (capture_cap_addr),
        .cap_din       (capture_cap_din),
        .cap_bm        (capture_cap_bm),
        .armed         (),
        .done          (capture_done),
        .left_out      (capture_left_out),
        .capture_write (capture_write),
        .capt_cycle    (capt_cycle)
    );

    mem_access u_mem_access (
        .clk                  (core_clk),
        .rst_n                (core_reset_n),
        .scan_en              (scan_en),
        .capture_cap_men      (capture_cap_men),
        .capture_cap_wen      (capture_cap_wen),
        .capture_cap_addr     (capture_cap_addr),
        .capture_cap_din      (capture_cap_din),
        .capture_cap_bm       (capture_cap_bm),
        .fft_cap_men          (fft_cap_men),
        .fft_cap_wen          (fft_cap_wen),
        .fft_cap_addr         (fft_cap_addr),
        .fft_cap_din          (fft_cap_din),
        .fft_cap_bm           (fft_cap_bm),
        .fft_comb_a_men       (fft_comb_a_men),
        .fft_comb_a_wen       (fft_comb_a_wen),
        .fft_comb_a_addr      (fft_comb_a_addr),
        .fft_comb_a_din       (fft_comb_a_din),
        .fft_comb_b_men       (fft_comb_b_men),
        .fft_comb_b_wen       (fft_comb_b_wen),
        .fft_comb_b_addr      (fft_comb_b_addr),
        .fft_comb_b_din       (fft_comb_b_din),
        .update_cap_men       (update_cap_men),
        .update_cap_wen       (update_cap_wen),
        .update_cap_addr      (update_cap_addr),
        .update_cap_din       (update_cap_din),
        .update_cap_bm        (update_cap_bm),
        .update_comb_a_men    (update_comb_a_men),
        .update_comb_a_wen    (update_comb_a_wen),
        .update_comb_a_addr   (update_comb_a_addr),
        .update_comb_a_din    (update_comb_a_din),
        .update_comb_b_men    (update_comb_b_men),
        .update_comb_b_wen    (update_comb_b_wen),
        .update_comb_b_addr   (update_comb_b_addr),
        .update_comb_b_din    (update_comb_b_din),
        .profile_cap_men      (profile_cap_men),
        .profile_cap_wen      (profile_cap_wen),
        .profile_cap_addr     (profile_cap_addr),
        .profile_cap_din      (profile_cap_din),
        .profile_cap_bm       (profile_cap_bm),
        .register_comb_b_men  (register_comb_b_men),
        .register_comb_b_wen  (register_comb_b_wen),
        .register_comb_b_addr (register_comb_b_addr),
        .register_comb_b_din  (register_comb_b_din),
        .cap_rdata            (cap_rdata),
        .comb_a_rdata         (comb_a_rdata),
        .comb_b_rdata         (comb_b_rdata)
    );

    // TRANSFORMS AND ESTIMATORS
    logic        fft_start;
    logic        fft_mode;
    logic [3:0]  fft_lane_mask;
    logic        fft_clear_saturated;
    logic        fft_busy;
    logic        fft_done;
    logic        fft_saturated;

    logic        comb_start;
    logic [1:0]  comb_lane;
    logic        comb_load;
    logic        comb_first_lane;
    logic        comb_busy;
    logic        comb_done;
    logic        comb_load_done;
    logic signed [43:0] corr_re;
    logic signed [43:0] corr_im;

    logic        freq_start;
    logic        freq_no_lane;
    logic        freq_busy;
    logic        freq_done;
    logic [23:0] freq_new;

    logic        profile_start;
    logic [3:0]  profile_lane_mask;
    logic        profile_busy;
    logic        profile_done;
    logic [15:0] profile_timing;
    logic        profile_empty;

    logic [2:0]  alpha;
    logic [8:0]  tone_count;
    logic [9:0]  tone_base;
    logic [11:0] seq_start;
    logic [9:0]  cell_id;
    logic [4:0]  slot_number;
    logic [3:0]  sym0_l;
    logic [3:0]  sym1_l;
    logic [4:0]  edge_shift;
    logic [7:0]  edge_window;
    logic [15:0] freq_gain;

    fft_engine #(
        .BUTTERFLIES (BUTTERFLIES)
    ) u_fft_engine (
        .clk             (core_clk),
        .rst_n           (core_reset_n),
        .scan_en         (scan_en),
        .start           (fft_start),
        .mode            (fft_mode),
        .lane_mask       (fft_lane_mask),
        .tone_count      (tone_count),
        .clear_saturated (fft_clear_saturated),
        .busy            (fft_busy),
        .done            (fft_done),
        .saturated       (fft_saturated),
        .cap_men         (fft_cap_men),
        .cap_wen         (fft_cap_wen),
        .cap_addr        (fft_cap_addr),
        .cap_din         (fft_cap_din),
        .cap_bm          (fft_cap_bm),
        .cap_rdata       (cap_rdata),
        .comb_a_men      (fft_comb_a_men),
        .comb_a_wen      (fft_comb_a_wen),
        .comb_a_addr     (fft_comb_a_addr),
        .comb_a_din      (fft_comb_a_din),
        .comb_b_men      (fft_comb_b_men),
        .comb_b_wen      (fft_comb_b_wen),
        .comb_b_addr     (fft_comb_b_addr),
        .comb_b_din      (fft_comb_b_din),
        .comb_a_rdata    (comb_a_rdata),
        .comb_b_rdata    (comb_b_rdata)
    );

    comb_update u_comb_update (
        .clk          (core_clk),
        .rst_n        (core_reset_n),
        .scan_en      (scan_en),
        .start        (comb_start),
        .lane         (comb_lane),
        .load         (comb_load),
        .first_lane   (comb_first_lane),
        .alpha        (alpha),
        .tone_count   (tone_count),
        .tone_base    (tone_base),
        .seq_start    (seq_start),
        .n_id         (cell_id),
        .n_s          (slot_number),
        .l0           (sym0_l),
        .l1           (sym1_l),
        .busy         (comb_busy),
        .done         (comb_done),
        .load_done    (comb_load_done),
        .corr_re      (corr_re),
        .corr_im      (corr_im),
        .cap_men      (update_cap_men),
        .cap_wen      (update_cap_wen),
        .cap_addr     (update_cap_addr),
        .cap_din      (update_cap_din),
        .cap_bm       (update_cap_bm),
        .cap_rdata    (cap_rdata),
        .comb_a_men   (update_comb_a_men),
        .comb_a_wen   (update_comb_a_wen),
        .comb_a_addr  (update_comb_a_addr),
        .comb_a_din   (update_comb_a_din),
        .comb_b_men   (update_comb_b_men),
        .comb_b_wen   (update_comb_b_wen),
        .comb_b_addr  (update_comb_b_addr),
        .comb_b_din   (update_comb_b_din),
        .comb_b_rdata (comb_b_rdata)
    );

    freq_loop u_freq_loop (
        .clk       (core_clk),
        .rst_n     (core_reset_n),
        .scan_en   (scan_en),
        .start     (freq_start),
        .corr_re   (corr_re),
        .corr_im   (corr_im),
        .freq_occ  (freq_occ),
        .freq_gain (freq_gain),
        .no_lane   (freq_no_lane),
        .busy      (freq_busy),
        .done      (freq_done),
        .freq_new  (freq_new)
    );

    delay_profile u_delay_profile (
        .clk         (core_clk),
        .rst_n       (core_reset_n),
        .scan_en     (scan_en),
        .start       (profile_start),
        .lane_mask   (profile_lane_mask),
        .edge_shift  (edge_shift),
        .edge_window (edge_window),
        .busy        (profile_busy),
        .done        (profile_done),
        .timing      (profile_timing),
        .empty       (profile_empty),
        .cap_men     (profile_cap_men),
        .cap_wen     (profile_cap_wen),
        .cap_addr    (profile_cap_addr),
        .cap_din     (profile_cap_din),
        .cap_bm      (profile_cap_bm),
        .cap_rdata   (cap_rdata)
    );

    // SEQUENCER
    logic        cfg_enable;
    logic        cfg_clear;
    logic [2:0]  cfg_alpha;
    logic [8:0]  cfg_tones;
    logic [9:0]  cfg_tone_base;
    logic [11:0] cfg_seq_start;
    logic [3:0]  cfg_sym0_l;
    logic [3:0]  cfg_sym1_l;
    logic [4:0]  cfg_slot_delta;
    logic [18:0] cfg_win0;
    logic [18:0] cfg_win1;
    logic [4:0]  cfg_edge_shift;
    logic [7:0]  cfg_edge_window;
    logic [15:0] cfg_freq_gain;

    logic        busy;
    logic        report_waiting;
    logic [3:0]  load_pending;
    logic        freq_reload;
    logic [31:0] occasions;
    logic [31:0] cycles_last;

    occasion_seq #(
        .BUTTERFLIES (BUTTERFLIES)
    ) u_occasion_seq (
        .clk                 (core_clk),
        .rst_n               (core_reset_n),
        .ssb_valid           (ssb_valid),
        .ssb_ready           (ssb_ready),
        .ssb_cell_id         (ssb_cell_id),
        .ssb_slot            (ssb_slot),
        .ssb_slot_start      (ssb_slot_start),
        .ssb_freq            (ssb_freq),
        .rpt_valid           (rpt_valid),
        .rpt_ready           (rpt_ready),
        .rpt_timing          (rpt_timing),
        .rpt_freq            (rpt_freq),
        .rpt_status          (rpt_status),
        .cfg_enable          (cfg_enable),
        .cfg_clear           (cfg_clear),
        .cfg_alpha           (cfg_alpha),
        .cfg_tones           (cfg_tones),
        .cfg_tone_base       (cfg_tone_base),
        .cfg_seq_start       (cfg_seq_start),
        .cfg_sym0_l          (cfg_sym0_l),
        .cfg_sym1_l          (cfg_sym1_l),
        .cfg_slot_delta      (cfg_slot_delta),
        .cfg_win0            (cfg_win0),
        .cfg_win1            (cfg_win1),
        .cfg_edge_shift      (cfg_edge_shift),
        .cfg_edge_window     (cfg_edge_window),
        .cfg_freq_gain       (cfg_freq_gain),
        .busy                (busy),
        .report_waiting      (report_waiting),
        .load_pending        (load_pending),
        .freq_reload         (freq_reload),
        .occasions           (occasions),
        .cycles_last         (cycles_last),
        .cycle_count         (cycle_count),
        .alpha               (alpha),
        .tone_count          (tone_count),
        .tone_base           (tone_base),
        .seq_start           (seq_start),
        .cell_id             (cell_id),
        .slot_number         (slot_number),
        .sym0_l              (sym0_l),
        .sym1_l              (sym1_l),
        .edge_shift          (edge_shift),
        .edge_window         (edge_window),
        .freq_gain           (freq_gain),
        .freq_occ            (freq_occ),
        .arm                 (arm),
        .window_start0       (window_start0),
        .window_start1       (window_start1),
        .phase0              (phase0),
        .phase1              (phase1),
        .capture_write       (capture_write),
        .capture_done        (capture_done),
        .capture_left_out    (capture_left_out),
        .fft_start           (fft_start),
        .fft_mode            (fft_mode),
        .fft_lane_mask       (fft_lane_mask),
        .fft_clear_saturated (fft_clear_saturated),
        .fft_busy            (fft_busy),
        .fft_done            (fft_done),
        .fft_saturated       (fft_saturated),
        .comb_start          (comb_start),
        .comb_lane           (comb_lane),
        .comb_load           (comb_load),
        .comb_first_lane     (comb_first_lane),
        .comb_busy           (comb_busy),
        .comb_done           (comb_done),
        .comb_load_done      (comb_load_done),
        .freq_start          (freq_start),
        .freq_no_lane        (freq_no_lane),
        .freq_busy           (freq_busy),
        .freq_done           (freq_done),
        .freq_new            (freq_new),
        .profile_start       (profile_start),
        .profile_lane_mask   (profile_lane_mask),
        .profile_busy        (profile_busy),
        .profile_done        (profile_done),
        .profile_timing      (profile_timing),
        .profile_empty       (profile_empty)
    );

    // REGISTER PORT
    logic        port_ready;
    logic        req_push;
    logic        req_write;
    logic [9:0]  req_addr;
    logic [31:0] req_wdata;
    logic        req_full;
    logic        req_last;
    logic        rsp_valid;
    logic        rsp_error;
    logic [31:0] rsp_rdata;
    logic        rsp_pop;
    logic        cmd_valid;
    logic        cmd_write;
    logic [9:0]  cmd_addr;
    logic [31:0] cmd_wdata;
    logic        reply_valid;
    logic        reply_error;
    logic [31:0] reply_rdata;

    ahb_port u_ahb_port (
        .hclk       (hclk),
        .hresetn    (hresetn),
        .hsel       (hsel),
        .haddr      (haddr),
        .htrans     (htrans),
        .hwrite     (hwrite),
        .hsize      (hsize),
        .hwdata     (hwdata),
        .hready     (hready),
        .hrdata     (hrdata),
        .hreadyout  (hreadyout),
        .hresp      (hresp),
        .port_ready (port_ready),
        .req_push   (req_push),
        .req_write  (req_write),
        .req_addr   (req_addr),
        .req_wdata  (req_wdata),
        .req_full   (req_full),
        .req_last   (req_last),
        .rsp_valid  (rsp_valid),
        .rsp_error  (rsp_error),
        .rsp_rdata  (rsp_rdata),
        .rsp_pop    (rsp_pop)
    );

    reg_bridge u_reg_bridge (
        .hclk           (hclk),
        .hresetn        (hresetn),
        .core_clk       (core_clk),
        .core_rst_n_pin (core_rst_n),
        .test_mode      (test_mode),
        .port_ready     (port_ready),
        .req_push       (req_push),
        .req_write      (req_write),
        .req_addr       (req_addr),
        .req_wdata      (req_wdata),
        .req_full       (req_full),
        .req_last       (req_last),
        .rsp_valid      (rsp_valid),
        .rsp_error      (rsp_error),
        .rsp_rdata      (rsp_rdata),
        .rsp_pop        (rsp_pop),
        .cmd_valid      (cmd_valid),
        .cmd_write      (cmd_write),
        .cmd_addr       (cmd_addr),
        .cmd_wdata      (cmd_wdata),
        .reply_valid    (reply_valid),
        .reply_error    (reply_error),
        .reply_rdata    (reply_rdata)
    );

    // LAST_TIMING, LAST_FREQ, LAST_STATUS and FREQ are the report port registers themselves.
    reg_file u_reg_file (
        .clk            (core_clk),
        .rst_n          (core_reset_n),
        .cmd_valid      (cmd_valid),
        .cmd_write      (cmd_write),
        .cmd_addr       (cmd_addr),
        .cmd_wdata      (cmd_wdata),
        .reply_valid    (reply_valid),
        .reply_error    (reply_error),
        .reply_rdata    (reply_rdata),
        .comb_b_men     (register_comb_b_men),
        .comb_b_wen     (register_comb_b_wen),
        .comb_b_addr    (register_comb_b_addr),
        .comb_b_din     (register_comb_b_din),
        .comb_b_rdata   (comb_b_rdata),
        .enable         (cfg_enable),
        .clear          (cfg_clear),
        .alpha          (cfg_alpha),
        .tones          (cfg_tones),
        .tone_base      (cfg_tone_base),
        .seq_start      (cfg_seq_start),
        .sym0_l         (cfg_sym0_l),
        .sym1_l         (cfg_sym1_l),
        .slot_delta     (cfg_slot_delta),
        .win0           (cfg_win0),
        .win1           (cfg_win1),
        .frame_len      (frame_len),
        .edge_shift     (cfg_edge_shift),
        .edge_window    (cfg_edge_window),
        .freq_gain      (cfg_freq_gain),
        .lane_offset    (lane_offset),
        .busy           (busy),
        .report_waiting (report_waiting),
        .lane_present   (lane_present),
        .load_pending   (load_pending),
        .freq_reload    (freq_reload),
        .lane_overflow  (lane_overflow),
        .occasions      (occasions),
        .last_timing    (rpt_timing),
        .last_freq      (rpt_freq),
        .last_status    (rpt_status),
        .freq           (rpt_freq),
        .cycles_last    (cycles_last),
        .capt_cycle     (capt_cycle)
    );

    // TEST
    // Scan chains are stitched after placement and replace these ties.
    assign scan_out = 8'd0;

endmodule
