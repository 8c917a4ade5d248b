// Occasion sequencer from the SSB handoff to the report.
module occasion_seq #(
    parameter int BUTTERFLIES = 1
) (
    input  logic        clk,
    input  logic        rst_n,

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
    output logic [7:0]  rpt_status,

    // CONFIGURATION
    input  logic        cfg_enable,
    input  logic        cfg_clear,               // one-cycle pulse from CTRL.clear
    input  logic [2:0]  cfg_alpha,
    input  logic [8:0]  cfg_tones,
    input  logic [9:0]  cfg_tone_base,
    input  logic [11:0] cfg_seq_start,
    input  logic [3:0]  cfg_sym0_l,
    input  logic [3:0]  cfg_sym1_l,
    input  logic [4:0]  cfg_slot_delta,
    input  logic [18:0] cfg_win0,
    input  logic [18:0] cfg_win1,
    input  logic [4:0]  cfg_edge_shift,
    input  logic [7:0]  cfg_edge_window,
    input  logic [15:0] cfg_freq_gain,

    // STATUS AND COUNTERS
    output logic        busy,
    output logic        report_waiting,
    output logic [3:0]  load_pending,
    output logic        freq_reload,
    output logic [31:0] occasions,
    output logic [31:0] cycles_last,
    output logic [31:0] cycle_count,

    // OCCASION SETTINGS
    output logic [2:0]  alpha,
    output logic [8:0]  tone_count,
    output logic [9:0]  tone_base,
    output logic [11:0] seq_start,
    output logic [9:0]  cell_id,
    output logic [4:0]  slot_number,
    output logic [3:0]  sym0_l,
    output logic [3:0]  sym1_l,
    output logic [4:0]  edge_shift,
    output logic [7:0]  edge_window,
    output logic [15:0] freq_gain,
    output logic [23:0] freq_occ,

    // CAPTURE
    output logic        arm,                     // one-cycle pulse 32 cycles after the handoff
    output logic [19:0] window_start0,
    output logic [19:0] window_start1,
    output logic [23:0] phase0,
    output logic [23:0] phase1,
    input  logic        capture_write,
    input  logic        capture_done,
    input  logic [3:0]  capture_left_out,

    // FFT ENGINE
    output logic        fft_start,
    output logic        fft_mode,
    output logic [3:0]  fft_lane_mask,
    output logic        fft_clear_saturated,
    input  logic        fft_busy,
    input  logic        fft_done,
    input  logic        fft_saturated,

    // COMB UPDATE
    output logic        comb_start,
    output logic [1:0]  comb_lane,
    output logic        comb_load,
    output logic        comb_first_lane,
    input  logic        comb_busy,
    input  logic        comb_done,
    input  logic        comb_load_done,

    // FREQUENCY LOOP
    output logic        freq_start,
    output logic        freq_no_lane,
    input  logic        freq_busy,
    input  logic        freq_done,
    input  logic [23:0] freq_new,

    // DELAY PROFILE
    output logic        profile_start,
    output logic [3:0]  profile_lane_mask,
    input  logic        profile_busy,
    input  logic        profile_done,
    input  logic [15:0] profile_timing,
    input  logic        profile_empty
);

    typedef enum logic [2:0] {
        IDLE,
        SETUP,
        CAPTURE,
        TRANSFORM,
        INVERSE,
        ESTIMATE,
        REPORT
    } state_t;

    state_t      state;
    logic        handoff;
    logic [4:0]  setup_cycle;
    logic [18:0] slot_start;
    logic [3:0]  occasion_load;                  // load_pending as snapshotted at the handoff
    logic        clear_seen;                     // CTRL.clear since the handoff
    logic [3:0]  lanes;                          // lanes taking part after capture
    logic [3:0]  engine_remaining;
    logic [3:0]  comb_ready;                     // transformed lanes waiting for their comb passes
    logic        engine_running;
    logic        comb_running;
    logic        freq_running;
    logic        profile_running;
    logic        first_pending;
    logic [31:0] occasion_cycles;

    assign handoff = ssb_valid & ssb_ready;

    // HANDOFF SNAPSHOT
    // The snapshot registers follow their sources while ssb_ready is high and freeze at the transfer,
    // so the high fanout enable is a flop and the handoff pins only see a mux in front of each register.
    logic [5:0] slot_sum;
    logic [4:0] slot_modulo;
    logic [4:0] slot;
    logic [4:0] slot_delta;
    logic [8:0] tones_clamped;

    always_comb begin
        if (cfg_tones == 9'd0) begin
            tones_clamped = 9'd1;
        end else if (cfg_tones > 9'd256) begin
            tones_clamped = 9'd256;
        end else begin
            tones_clamped = cfg_tones;
        end
    end

    always_ff @(posedge clk) begin
        if (ssb_ready) begin
            alpha         <= cfg_alpha;
            tone_count    <= tones_clamped;
            tone_base     <= cfg_tone_base;
            seq_start     <= cfg_seq_start;
            sym0_l        <= cfg_sym0_l;
            sym1_l        <= cfg_sym1_l;
            slot_delta    <= cfg_slot_delta;
            edge_shift    <= cfg_edge_shift;
            edge_window   <= cfg_edge_window;
            freq_gain     <= cfg_freq_gain;
            cell_id       <= ssb_cell_id;
            slot          <= ssb_slot;
            slot_start    <= ssb_slot_start;
            window_start0 <= {1'b0, cfg_win0};
            window_start1 <= {1'b0, cfg_win1};
            if (freq_reload) begin
                freq_occ <= {ssb_freq, 8'h00};
            end else begin
                freq_occ <= rpt_freq;
            end
        end else if (state == SETUP && setup_cycle == 5'd1) begin
            window_start0 <= window_start0 + {1'b0, slot_start};
            window_start1 <= window_start1 + {1'b0, slot_start};
        end
    end

    // Slot number
    assign slot_sum = {1'b0, slot} + {1'b0, slot_delta};

    always_comb begin
        if (slot_sum >= 6'd60) begin
            slot_modulo = 5'(slot_sum - 6'd60);
        end else if (slot_sum >= 6'd40) begin
            slot_modulo = 5'(slot_sum - 6'd40);
        end else if (slot_sum >= 6'd20) begin
            slot_modulo = 5'(slot_sum - 6'd20);
        end else begin
            slot_modulo = slot_sum[4:0];
        end
    end

    always_ff @(posedge clk) begin
        if (state == SETUP && setup_cycle == 5'd1) begin
            slot_number <= slot_modulo;
        end
    end

    // START PHASES
    // The phases are built by Horner's rule over the start bits, MSB first, so no multiplier is needed.
    // Each start bit is selected one cycle ahead, which keeps the bit mux out of the adder path.
    logic       select_step;
    logic       phase_step;
    logic [4:0] select_bit;
    logic       start_bit0;
    logic       start_bit1;

    assign select_step = (state == SETUP) && (setup_cycle >= 5'd2) && (setup_cycle <= 5'd21);
    assign phase_step  = (state == SETUP) && (setup_cycle >= 5'd3) && (setup_cycle <= 5'd22);
    assign select_bit  = 5'd21 - setup_cycle;

    always_ff @(posedge clk) begin
        if (select_step) begin
            start_bit0 <= window_start0[select_bit];
            start_bit1 <= window_start1[select_bit];
        end
    end

    always_ff @(posedge clk) begin
        if (state == SETUP && setup_cycle == 5'd1) begin
            phase0 <= 24'd0;
            phase1 <= 24'd0;
        end else if (phase_step) begin
            phase0 <= {phase0[22:0], 1'b0} + (start_bit0 ? freq_occ : 24'd0);
            phase1 <= {phase1[22:0], 1'b0} + (start_bit1 ? freq_occ : 24'd0);
        end
    end

    // BATCH SELECTION
    logic [3:0] forward_batch;
    logic [3:0] inverse_batch;
    logic [3:0] lowest_comb;
    logic [1:0] lowest_comb_index;
    logic       comb_take;

    assign lowest_comb = comb_ready & (~comb_ready + 4'd1);
    assign comb_take   = !comb_running && comb_ready != 4'd0;

    always_comb begin
        lowest_comb_index = 2'd0;
        for (int i = 3; i >= 0; i--) begin
            if (comb_ready[i]) begin
                lowest_comb_index = 2'(i);
            end
        end
    end

    // One unit takes a lane at a time. Two units take an even and an odd lane, or both pairs in the inverse.
    if (BUTTERFLIES == 2) begin : g_two_units
        logic [3:0] lowest_even;
        logic [3:0] lowest_odd;

        assign lowest_even   = engine_remaining[0] ? 4'b0001 : {1'b0, engine_remaining[2], 2'b00};
        assign lowest_odd    = engine_remaining[1] ? 4'b0010 : {engine_remaining[3], 3'b000};
        assign forward_batch = lowest_even | lowest_odd;
        assign inverse_batch = engine_remaining;
    end else begin : g_one_unit
        assign forward_batch = engine_remaining & (~engine_remaining + 4'd1);
        assign inverse_batch = (engine_remaining[1:0] != 2'b00) ? {2'b00, engine_remaining[1:0]} : {engine_remaining[3:2], 2'b00};
    end

    // SCHEDULE
    logic engine_idle;
    logic transform_finished;

    assign engine_idle        = !engine_running && engine_remaining != 4'd0;
    assign transform_finished = engine_remaining == 4'd0 && comb_ready == 4'd0 && !engine_running && !comb_running;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state               <= IDLE;
            setup_cycle         <= 5'd0;
            arm                 <= 1'b0;
            lanes               <= 4'd0;
            engine_remaining    <= 4'd0;
            comb_ready          <= 4'd0;
            engine_running      <= 1'b0;
            comb_running        <= 1'b0;
            freq_running        <= 1'b0;
            profile_running     <= 1'b0;
            first_pending       <= 1'b0;
            fft_start           <= 1'b0;
            fft_mode            <= 1'b0;
            fft_lane_mask       <= 4'd0;
            fft_clear_saturated <= 1'b0;
            comb_start          <= 1'b0;
            comb_lane           <= 2'd0;
            comb_load           <= 1'b0;
            comb_first_lane     <= 1'b0;
            freq_start          <= 1'b0;
            profile_start       <= 1'b0;
        end else begin
            arm                 <= 1'b0;
            fft_start           <= 1'b0;
            fft_clear_saturated <= 1'b0;
            comb_start          <= 1'b0;
            freq_start          <= 1'b0;
            profile_start       <= 1'b0;

            // Unit completions
            if (fft_done) begin
                engine_running <= 1'b0;
            end
            if (comb_done) begin
                comb_running <= 1'b0;
            end
            if (freq_done) begin
                freq_running <= 1'b0;
            end
            if (profile_done) begin
                profile_running <= 1'b0;
            end

            case (state)
                IDLE: begin
                    if (handoff) begin
                        state               <= SETUP;
                        setup_cycle         <= 5'd1;
                        first_pending       <= 1'b1;
                        fft_clear_saturated <= 1'b1;
                    end
                end

                SETUP: begin
                    setup_cycle <= setup_cycle + 5'd1;
                    if (setup_cycle == 5'd31) begin
                        arm   <= 1'b1;
                        state <= CAPTURE;
                    end
                end

                CAPTURE: begin
                    if (capture_done) begin
                        lanes            <= ~capture_left_out;
                        engine_remaining <= ~capture_left_out;
                        comb_ready       <= 4'd0;
                        if (capture_left_out == 4'hf) begin
                            freq_start   <= 1'b1;
                            freq_running <= 1'b1;
                            state        <= ESTIMATE;
                        end else begin
                            state <= TRANSFORM;
                        end
                    end
                end

                TRANSFORM: begin
                    if (engine_idle) begin
                        fft_start        <= 1'b1;
                        fft_mode         <= 1'b0;
                        fft_lane_mask    <= forward_batch;
                        engine_remaining <= engine_remaining & ~forward_batch;
                        engine_running   <= 1'b1;
                    end

                    // A lane's comb passes start once its FFT is done, beside the next FFT
                    if (comb_take) begin
                        comb_start      <= 1'b1;
                        comb_lane       <= lowest_comb_index;
                        comb_load       <= occasion_load[lowest_comb_index];
                        comb_first_lane <= first_pending;
                        first_pending   <= 1'b0;
                        comb_running    <= 1'b1;
                    end

                    comb_ready <= (comb_ready & ~(comb_take ? lowest_comb : 4'd0)) | (fft_done ? fft_lane_mask : 4'd0);

                    if (transform_finished) begin
                        engine_remaining <= lanes;
                        freq_start       <= 1'b1;
                        freq_running     <= 1'b1;
                        state            <= INVERSE;
                    end
                end

                INVERSE: begin
                    if (engine_idle) begin
                        fft_start        <= 1'b1;
                        fft_mode         <= 1'b1;
                        fft_lane_mask    <= inverse_batch;
                        engine_remaining <= engine_remaining & ~inverse_batch;
                        engine_running   <= 1'b1;
                    end

                    if (engine_remaining == 4'd0 && !engine_running) begin
                        profile_start   <= 1'b1;
                        profile_running <= 1'b1;
                        state           <= ESTIMATE;
                    end
                end

                ESTIMATE: begin
                    if (!freq_running && !profile_running) begin
                        state <= REPORT;
                    end
                end

                REPORT: begin
                    if (rpt_ready) begin
                        state <= IDLE;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    assign freq_no_lane      = lanes == 4'd0;
    assign profile_lane_mask = lanes;

    // LOAD FLAGS
    // A clear during an occasion must survive that occasion's load passes, so those passes leave the flags alone.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_pending  <= 4'hf;
            freq_reload   <= 1'b1;
            occasion_load <= 4'd0;
            clear_seen    <= 1'b0;
        end else begin
            if (ssb_ready) begin
                occasion_load <= load_pending;
            end

            if (handoff) begin
                clear_seen <= cfg_clear;
            end else if (cfg_clear) begin
                clear_seen <= 1'b1;
            end

            if (cfg_clear) begin
                load_pending <= 4'hf;
                freq_reload  <= 1'b1;
            end else begin
                if (handoff) begin
                    freq_reload <= 1'b0;
                end
                if (comb_done && comb_load_done && !clear_seen) begin
                    load_pending[comb_lane] <= 1'b0;
                end
            end
        end
    end

    // REPORT PORT
    logic       report_load;
    logic       no_lane;
    logic [7:0] status;

    assign report_load = (state == ESTIMATE) && !freq_running && !profile_running;
    assign no_lane     = lanes == 4'd0;
    assign status      = {|(occasion_load & lanes), fft_saturated, no_lane | profile_empty, no_lane, ~lanes};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rpt_valid   <= 1'b0;
            rpt_timing  <= 16'd0;
            rpt_freq    <= 24'd0;
            rpt_status  <= 8'd0;
            occasions   <= 32'd0;
            cycles_last <= 32'd0;
        end else if (report_load) begin
            rpt_valid   <= 1'b1;
            rpt_timing  <= no_lane ? 16'd0 : profile_timing;
            rpt_freq    <= freq_new;
            rpt_status  <= status;
            occasions   <= occasions + 32'd1;
            cycles_last <= occasion_cycles;
        end else if (rpt_valid && rpt_ready) begin
            rpt_valid <= 1'b0;
        end
    end

    // HANDSHAKE READY
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ssb_ready <= 1'b0;
        end else if (state == IDLE) begin
            ssb_ready <= cfg_enable && !handoff;
        end else if (state == REPORT) begin
            ssb_ready <= cfg_enable && rpt_ready;
        end else begin
            ssb_ready <= 1'b0;
        end
    end

    assign busy           = state != IDLE && state != REPORT;
    assign report_waiting = rpt_valid;

    // CYCLE COUNTERS
    // The occasion count restarts at every capture write, and idles at its restart value until a handoff.
    // It restarts at 2 so that, loaded one cycle before rpt_valid rises, it equals the cycles since the write.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cycle_count     <= 32'd0;
            occasion_cycles <= 32'd0;
        end else begin
            cycle_count <= cycle_count + 32'd1;
            if (state == IDLE || capture_write) begin
                occasion_cycles <= 32'd2;
            end else if (busy) begin
                occasion_cycles <= occasion_cycles + 32'd1;
            end
        end
    end

    // ASSERTIONS
    a_fft_start_idle: assert property (@(posedge clk) disable iff (!rst_n) fft_start |-> !fft_busy)
        else $error("FFT engine started while busy");

    a_comb_start_idle: assert property (@(posedge clk) disable iff (!rst_n) comb_start |-> !comb_busy)
        else $error("comb update started while busy");

    a_freq_start_idle: assert property (@(posedge clk) disable iff (!rst_n) freq_start |-> !freq_busy)
        else $error("frequency loop started while busy");

    a_profile_start_idle: assert property (@(posedge clk) disable iff (!rst_n) profile_start |-> !profile_busy)
        else $error("delay profile started while busy");

    // The comb passes write port A while the inverse reads it, so they must never overlap.
    a_comb_before_inverse: assert property (@(posedge clk) disable iff (!rst_n) (fft_start && fft_mode) |-> !comb_running && !comb_busy)
        else $error("inverse transform started beside a comb update");

endmodule
