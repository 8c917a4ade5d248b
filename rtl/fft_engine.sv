// In-place radix-2 FFT and IFFT engine on the capture and comb memories.
module fft_engine #(
    parameter int BUTTERFLIES = 1
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,

    // SEQUENCER
    input  logic                  start,
    input  logic                  mode,             // 0 FFT, 1 IFFT
    input  logic [3:0]            lane_mask,
    input  logic [8:0]            tone_count,
    input  logic                  clear_saturated,
    output logic                  busy,
    output logic                  done,
    output logic                  saturated,

    // CAPTURE MEMORIES
    output logic [3:0][1:0]       cap_men,
    output logic [3:0][1:0]       cap_wen,
    output logic [3:0][1:0][8:0]  cap_addr,
    output logic [3:0][1:0][63:0] cap_din,
    output logic [3:0][1:0][63:0] cap_bm,
    input  logic [3:0][1:0][63:0] cap_rdata,

    // COMB MEMORIES
    output logic [1:0]            comb_a_men,
    output logic [1:0]            comb_a_wen,
    output logic [1:0][8:0]       comb_a_addr,
    output logic [1:0][31:0]      comb_a_din,
    output logic [1:0]            comb_b_men,
    output logic [1:0]            comb_b_wen,
    output logic [1:0][8:0]       comb_b_addr,
    output logic [1:0][31:0]      comb_b_din,
    input  logic [1:0][31:0]      comb_a_rdata,
    input  logic [1:0][31:0]      comb_b_rdata
);

    // The twiddle and write counters repeat the issue counter this many cycles
    // later. A write offset of 2 modulo 4 keeps each capture memory's reads
    // and writes in separate slots.
    localparam int TWIDDLE_DELAY = 3;
    localparam int WRITE_DELAY = 10;

    // RUN CONTROL
    logic accept;
    logic empty_mask;
    logic busy_q;
    logic launch_q;
    logic last_q;
    logic done_q;
    logic saturated_q;
    logic write_last;
    logic [BUTTERFLIES-1:0] clamped;

    assign accept = start && !busy_q;
    assign empty_mask = (lane_mask == 4'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy_q <= 1'b0;
            launch_q <= 1'b0;
            last_q <= 1'b0;
            done_q <= 1'b0;
        end else begin
            launch_q <= accept && !empty_mask;
            last_q <= write_last;
            done_q <= (accept && empty_mask) || last_q;
            if (accept && !empty_mask) begin
                busy_q <= 1'b1;
            end else if (last_q) begin
                busy_q <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            saturated_q <= 1'b0;
        end else if (clear_saturated) begin
            saturated_q <= 1'b0;
        end else if (|clamped) begin
            saturated_q <= 1'b1;
        end
    end

    assign busy = busy_q;
    assign done = done_q;
    assign saturated = saturated_q;

    // RUN SETTINGS
    // Memory m = 2 * lane + symbol is one bit of a target. A unit's first
    // memory is symbol 0 and its second symbol 1 of one lane in the FFT, and
    // symbol 0 of the even and the odd lane of a pair in the IFFT.
    logic                         inverse_q;
    logic [8:0]                   tone_limit_q;
    logic [BUTTERFLIES-1:0][7:0]  first_target_q;
    logic [BUTTERFLIES-1:0][7:0]  second_target_q;
    logic [BUTTERFLIES-1:0][1:0]  comb_target_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            inverse_q <= 1'b0;
            tone_limit_q <= 9'd1;
        end else if (accept) begin
            inverse_q <= mode;
            tone_limit_q <= (tone_count == 9'd0) ? 9'd1 : tone_count;
        end
    end

    for (genvar u = 0; u < BUTTERFLIES; u++) begin : g_target
        logic [1:0] fft_lane;
        logic       fft_enable;
        logic       pair;

        if (BUTTERFLIES == 1) begin : g_single
            assign fft_lane = lane_mask[0] ? 2'd0 : lane_mask[1] ? 2'd1 : lane_mask[2] ? 2'd2 : 2'd3;
            assign fft_enable = !empty_mask;
            assign pair = (lane_mask[1:0] == 2'd0);
        end else begin : g_dual
            assign fft_lane = {!lane_mask[u], 1'(u)};
            assign fft_enable = lane_mask[u] || lane_mask[u + 2];
            assign pair = 1'(u);
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                first_target_q[u] <= '0;
                second_target_q[u] <= '0;
                comb_target_q[u] <= '0;
            end else if (accept && !mode) begin
                first_target_q[u] <= fft_enable ? 8'd1 << {fft_lane, 1'b0} : 8'd0;
                second_target_q[u] <= fft_enable ? 8'd2 << {fft_lane, 1'b0} : 8'd0;
                comb_target_q[u] <= '0;
            end else if (accept) begin
                first_target_q[u] <= lane_mask[{pair, 1'b0}] ? 8'd1 << {pair, 2'b00} : 8'd0;
                second_target_q[u] <= lane_mask[{pair, 1'b1}] ? 8'd4 << {pair, 2'b00} : 8'd0;
                comb_target_q[u] <= 2'd1 << pair;
            end
        end
    end

    // CLOCK GATE
    logic gated_clk;

    clock_gate u_clock_gate (
        .clk     (clk),
        .enable  (busy_q),
        .scan_en (scan_en),
        .gclk    (gated_clk)
    );

    // ADDRESS COUNTERS
    // Stages follow each other with no drain. The first groups of a stage read
    // only low words and the last groups of the one before write only high
    // words, so every word is written at least 119 cycles (IFFT) or 503 cycles
    // (FFT) before the next stage reads it.
    logic [WRITE_DELAY-1:0] launch_delay_q;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            launch_delay_q <= '0;
        end else begin
            launch_delay_q <= {launch_delay_q[WRITE_DELAY-2:0], launch_q};
        end
    end

    logic       issue_active;
    logic [1:0] issue_slot;
    logic       issue_first_stage;
    logic [8:0] issue_word;

    fft_address u_issue_address (
        .clk         (gated_clk),
        .rst_n       (rst_n),
        .start       (launch_q),
        .inverse     (inverse_q),
        .active      (issue_active),
        .slot        (issue_slot),
        .first_stage (issue_first_stage),
        .last        (),
        .word        (issue_word),
        .twiddle     ()
    );

    logic       twiddle_active;
    logic [1:0] twiddle_slot;
    logic       twiddle_first_stage;
    logic [9:0] twiddle_index;

    fft_address u_twiddle_address (
        .clk         (gated_clk),
        .rst_n       (rst_n),
        .start       (launch_delay_q[TWIDDLE_DELAY-1]),
        .inverse     (inverse_q),
        .active      (twiddle_active),
        .slot        (twiddle_slot),
        .first_stage (twiddle_first_stage),
        .last        (),
        .word        (),
        .twiddle     (twiddle_index)
    );

    logic       write_active;
    logic [1:0] write_slot;
    logic       write_first_stage;
    logic [8:0] write_word;

    fft_address u_write_address (
        .clk         (gated_clk),
        .rst_n       (rst_n),
        .start       (launch_delay_q[WRITE_DELAY-1]),
        .inverse     (inverse_q),
        .active      (write_active),
        .slot        (write_slot),
        .first_stage (write_first_stage),
        .last        (write_last),
        .word        (write_word),
        .twiddle     ()
    );

    // TWIDDLE TABLE
    // The table output and the operands reach the butterflies together, so the
    // operand controls wait one cycle longer than the index.
    logic [9:0]         twiddle_index_q;
    logic               twiddle_second_q;
    logic               twiddle_first_stage_q;
    logic               operand_second_q;
    logic               operand_first_stage_q;
    logic signed [15:0] cos_value;
    logic signed [15:0] sin_value;

    always_ff @(posedge gated_clk) begin
        twiddle_index_q <= twiddle_index;
        twiddle_second_q <= twiddle_slot[0];
        twiddle_first_stage_q <= twiddle_first_stage;
        operand_second_q <= twiddle_second_q;
        operand_first_stage_q <= twiddle_first_stage_q;
    end

    sincos_rom u_twiddle_rom (
        .clk       (gated_clk),
        .index     (twiddle_index_q),
        .cos_value (cos_value),
        .sin_value (sin_value)
    );

    // SHARED ADDRESS REGISTERS
    // In IFFT stage 0 the inputs come from the comb memory instead, X[k] on
    // port A and X[k + 128] on port B, and slots past the tone count read nothing.
    logic       issue_from_comb;
    logic       zero_low;
    logic       zero_high;
    logic [8:0] read_address_q;
    logic       read_odd_lane_q;
    logic [8:0] write_address_q;

    assign issue_from_comb = inverse_q && issue_first_stage;
    assign zero_low = {2'b00, issue_word[6:0]} >= tone_limit_q;
    assign zero_high = {2'b01, issue_word[6:0]} >= tone_limit_q;

    always_ff @(posedge gated_clk) begin
        read_address_q <= issue_word;
        read_odd_lane_q <= issue_slot[1];
        write_address_q <= write_word;
    end

    // BUTTERFLY UNITS
    logic [BUTTERFLIES-1:0][7:0]  read_select_q;
    logic [BUTTERFLIES-1:0][1:0]  comb_low_select_q;
    logic [BUTTERFLIES-1:0][1:0]  comb_high_select_q;
    logic [BUTTERFLIES-1:0][7:0]  write_select_q;
    logic [BUTTERFLIES-1:0][63:0] write_data_q;

    for (genvar u = 0; u < BUTTERFLIES; u++) begin : g_unit
        logic [7:0] issue_target;
        logic [7:0] twiddle_target;
        logic [7:0] write_target;
        logic       comb_issue;

        assign issue_target = issue_slot[1] ? second_target_q[u] : first_target_q[u];
        assign twiddle_target = twiddle_slot[1] ? second_target_q[u] : first_target_q[u];
        assign write_target = write_slot[1] ? second_target_q[u] : first_target_q[u];
        assign comb_issue = issue_active && issue_from_comb && (issue_target != 8'd0);

        // READ REQUESTS
        always_ff @(posedge gated_clk or negedge rst_n) begin
            if (!rst_n) begin
                read_select_q[u] <= '0;
                comb_low_select_q[u] <= '0;
                comb_high_select_q[u] <= '0;
            end else begin
                read_select_q[u] <= (issue_active && !issue_from_comb) ? issue_target : 8'd0;
                comb_low_select_q[u] <= (comb_issue && !zero_low) ? comb_target_q[u] : 2'd0;
                comb_high_select_q[u] <= (comb_issue && !zero_high) ? comb_target_q[u] : 2'd0;
            end
        end

        // READ DATA
        // Read data reach the pins' registers two cycles after the request, so
        // the request's selects are delayed to pick them.
        logic [7:0]  read_select_d1_q;
        logic [7:0]  read_select_d2_q;
        logic [1:0]  comb_low_d1_q;
        logic [1:0]  comb_low_d2_q;
        logic [1:0]  comb_high_d1_q;
        logic [1:0]  comb_high_d2_q;
        logic [63:0] sources [10];
        logic [63:0] read_word;
        logic [63:0] read_data_q;
        logic [63:0] word0_q;
        logic [31:0] word1_high_q;

        always_ff @(posedge gated_clk or negedge rst_n) begin
            if (!rst_n) begin
                read_select_d1_q <= '0;
                read_select_d2_q <= '0;
                comb_low_d1_q <= '0;
                comb_low_d2_q <= '0;
                comb_high_d1_q <= '0;
                comb_high_d2_q <= '0;
            end else begin
                read_select_d1_q <= read_select_q[u];
                read_select_d2_q <= read_select_d1_q;
                comb_low_d1_q <= comb_low_select_q[u];
                comb_low_d2_q <= comb_low_d1_q;
                comb_high_d1_q <= comb_high_select_q[u];
                comb_high_d2_q <= comb_high_d1_q;
            end
        end

        // SOURCE SELECT
        for (genvar m = 0; m < 8; m++) begin : g_capture_source
            assign sources[m] = {64{read_select_d2_q[m]}} & cap_rdata[m / 2][m % 2];
        end

        for (genvar p = 0; p < 2; p++) begin : g_comb_source
            assign sources[8 + p] = {{32{comb_high_d2_q[p]}} & comb_b_rdata[p], {32{comb_low_d2_q[p]}} & comb_a_rdata[p]};
        end

        always_comb begin
            read_word = '0;
            for (int k = 0; k < 10; k++) begin
                read_word = read_word | sources[k];
            end
        end

        always_ff @(posedge gated_clk) begin
            read_data_q <= read_word;
            word0_q <= read_data_q;
            word1_high_q <= word0_q[63:32];
        end

        // OPERANDS
        // From stage 1 on the group's two words hold two butterflies, the low
        // halves first and the high halves one cycle later. In stage 0 each
        // word is one butterfly of its low and high half.
        logic        twiddle_valid_q;
        logic        operand_valid_q;
        logic [31:0] operand_a;
        logic [31:0] operand_b;

        always_ff @(posedge gated_clk or negedge rst_n) begin
            if (!rst_n) begin
                twiddle_valid_q <= 1'b0;
                operand_valid_q <= 1'b0;
            end else begin
                twiddle_valid_q <= twiddle_active && (twiddle_target != 8'd0);
                operand_valid_q <= twiddle_valid_q;
            end
        end

        assign operand_a = (operand_second_q && !operand_first_stage_q) ? word1_high_q : word0_q[31:0];
        assign operand_b = (operand_second_q || operand_first_stage_q) ? word0_q[63:32] : read_data_q[31:0];

        // BUTTERFLY
        logic [31:0] result_a;
        logic [31:0] result_b;

        fft_butterfly u_butterfly (
            .clk       (gated_clk),
            .rst_n     (rst_n),
            .valid     (operand_valid_q),
            .a         (operand_a),
            .b         (operand_b),
            .cos_value (cos_value),
            .sin_value (sin_value),
            .a_out     (result_a),
            .b_out     (result_b),
            .clamped   (clamped[u])
        );

        // WRITE WORDS
        // A group's first word takes both butterflies' sums and its second word
        // both products, except in stage 0 where each word is one butterfly.
        logic [31:0] hold_a_q;
        logic [31:0] hold_b_q;
        logic [31:0] hold2_b_q;
        logic [31:0] write_low;
        logic [31:0] write_high;

        always_ff @(posedge gated_clk) begin
            hold_a_q <= result_a;
            hold_b_q <= result_b;
            hold2_b_q <= hold_b_q;
        end

        assign write_low = (write_slot[0] && !write_first_stage) ? hold2_b_q : hold_a_q;
        assign write_high = (!write_slot[0] && !write_first_stage) ? result_a : hold_b_q;

        always_ff @(posedge gated_clk or negedge rst_n) begin
            if (!rst_n) begin
                write_select_q[u] <= '0;
            end else begin
                write_select_q[u] <= write_active ? write_target : 8'd0;
            end
        end

        always_ff @(posedge gated_clk) begin
            write_data_q[u] <= {write_high, write_low};
        end
    end

    // CAPTURE BUNDLE
    for (genvar m = 0; m < 8; m++) begin : g_capture
        logic [BUTTERFLIES-1:0] unit_reads;
        logic [BUTTERFLIES-1:0] unit_writes;
        logic [63:0]            unit_data [BUTTERFLIES];
        logic                   reading;
        logic                   writing;
        logic [63:0]            data;

        for (genvar u = 0; u < BUTTERFLIES; u++) begin : g_request
            assign unit_reads[u] = read_select_q[u][m];
            assign unit_writes[u] = write_select_q[u][m];
            assign unit_data[u] = {64{write_select_q[u][m]}} & write_data_q[u];
        end

        always_comb begin
            data = '0;
            for (int u = 0; u < BUTTERFLIES; u++) begin
                data = data | unit_data[u];
            end
        end

        assign reading = |unit_reads;
        assign writing = |unit_writes;
        assign cap_men[m / 2][m % 2] = reading | writing;
        assign cap_wen[m / 2][m % 2] = writing;
        assign cap_addr[m / 2][m % 2] = ({9{reading}} & read_address_q) | ({9{writing}} & write_address_q);
        assign cap_din[m / 2][m % 2] = data;
        assign cap_bm[m / 2][m % 2] = {64{writing}};
    end

    // COMB BUNDLE
    // The odd lane of a pair holds its tones from word 256 on.
    for (genvar p = 0; p < 2; p++) begin : g_comb
        logic [BUTTERFLIES-1:0] unit_low_reads;
        logic [BUTTERFLIES-1:0] unit_high_reads;

        for (genvar u = 0; u < BUTTERFLIES; u++) begin : g_request
            assign unit_low_reads[u] = comb_low_select_q[u][p];
            assign unit_high_reads[u] = comb_high_select_q[u][p];
        end

        assign comb_a_men[p] = |unit_low_reads;
        assign comb_a_addr[p] = {9{comb_a_men[p]}} & {read_odd_lane_q, 1'b0, read_address_q[6:0]};
        assign comb_b_men[p] = |unit_high_reads;
        assign comb_b_addr[p] = {9{comb_b_men[p]}} & {read_odd_lane_q, 1'b1, read_address_q[6:0]};
    end

    assign comb_a_wen = '0;
    assign comb_a_din = '0;
    assign comb_b_wen = '0;
    assign comb_b_din = '0;

endmodule
