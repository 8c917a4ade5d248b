// Comb estimate update of one lane with descrambling, phase alignment, IIR and correlator.
module comb_update (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,

    // CONTROL
    input  logic                  start,
    input  logic [1:0]            lane,
    input  logic                  load,
    input  logic                  first_lane,
    input  logic [2:0]            alpha,
    input  logic [8:0]            tone_count,
    input  logic [9:0]            tone_base,
    input  logic [11:0]           seq_start,
    input  logic [9:0]            n_id,
    input  logic [4:0]            n_s,
    input  logic [3:0]            l0,
    input  logic [3:0]            l1,
    output logic                  busy,
    output logic                  done,
    output logic                  load_done,
    output logic signed [43:0]    corr_re,
    output logic signed [43:0]    corr_im,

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
    input  logic [1:0][31:0]      comb_b_rdata
);

    localparam logic [1:0] PASS_ALIGN     = 2'd0;   // D = sum Hn0 * conj(H)
    localparam logic [1:0] PASS_CORRELATE = 2'd1;   // C += Hn1 * conj(Hn0)
    localparam logic [1:0] PASS_SYMBOL0   = 2'd2;   // comb update from symbol 0
    localparam logic [1:0] PASS_SYMBOL1   = 2'd3;   // comb update from symbol 1

    localparam logic [1:0] FORWARD_NONE     = 2'd0;
    localparam logic [1:0] FORWARD_WRITE    = 2'd1;
    localparam logic [1:0] FORWARD_PREVIOUS = 2'd2;
    localparam logic [1:0] FORWARD_SECOND   = 2'd3;

    typedef enum logic [2:0] {
        IDLE,
        PREPARE,
        ISSUE,
        WAIT_ANGLE,
        DRAIN
    } state_t;

    logic gated_clk;
    logic finish;

    // CLOCK GATE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            done <= 1'b0;
        end else begin
            done <= finish;
            if (start) begin
                busy <= 1'b1;
            end else if (finish) begin
                busy <= 1'b0;
            end
        end
    end

    clock_gate u_clock_gate (
        .clk     (clk),
        .enable  (busy),
        .scan_en (scan_en),
        .gclk    (gated_clk)
    );

    // LANE SETTINGS
    state_t     state;
    logic       launch;
    logic [1:0] lane_index;
    logic [3:0] lane_select;
    logic       load_flag;
    logic [7:0] tone_last;

    assign launch = (state == IDLE) && busy;

    always_ff @(posedge gated_clk) begin
        if (launch) begin
            lane_index  <= lane;
            lane_select <= 4'b0001 << lane;
            load_flag   <= load;
            if (tone_count == 9'd0) begin
                tone_last <= 8'd0;
            end else if (tone_count > 9'd256) begin
                tone_last <= 8'd255;
            end else begin
                tone_last <= 8'(tone_count - 9'd1);
            end
        end
    end

    assign load_done = done && load_flag;

    // TONE ISSUE
    logic       issue_valid;
    logic [1:0] issue_pass;
    logic [7:0] issue_tone;
    logic [9:0] issue_bin;
    logic       issue_last;
    logic       angle_ready;
    logic       gold_ready;

    assign issue_last = (issue_tone == tone_last);

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            state       <= IDLE;
            issue_valid <= 1'b0;
            issue_pass  <= PASS_ALIGN;
            issue_tone  <= 8'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (busy) begin
                        if (first_lane) begin
                            state <= PREPARE;
                        end else begin
                            state       <= ISSUE;
                            issue_valid <= 1'b1;
                            issue_pass  <= load ? PASS_CORRELATE : PASS_ALIGN;
                            issue_tone  <= 8'd0;
                        end
                    end
                end

                PREPARE: begin
                    if (gold_ready) begin
                        state       <= ISSUE;
                        issue_valid <= 1'b1;
                        issue_pass  <= load_flag ? PASS_CORRELATE : PASS_ALIGN;
                        issue_tone  <= 8'd0;
                    end
                end

                ISSUE: begin
                    if (!issue_last) begin
                        issue_tone <= issue_tone + 8'd1;
                    end else begin
                        issue_tone <= 8'd0;
                        case (issue_pass)
                            PASS_ALIGN: begin
                                issue_pass <= PASS_CORRELATE;
                            end

                            PASS_CORRELATE: begin
                                if (load_flag || angle_ready) begin
                                    issue_pass <= PASS_SYMBOL0;
                                end else begin
                                    state       <= WAIT_ANGLE;
                                    issue_valid <= 1'b0;
                                end
                            end

                            PASS_SYMBOL0: begin
                                issue_pass <= PASS_SYMBOL1;
                            end

                            default: begin
                                state       <= DRAIN;
                                issue_valid <= 1'b0;
                            end
                        endcase
                    end
                end

                WAIT_ANGLE: begin
                    if (angle_ready) begin
                        state       <= ISSUE;
                        issue_valid <= 1'b1;
                        issue_pass  <= PASS_SYMBOL0;
                    end
                end

                default: begin
                    if (finish) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // The bin restarts at TONE_BASE with every pass, so it follows the tone index.
    always_ff @(posedge gated_clk) begin
        if (!issue_valid || issue_last) begin
            issue_bin <= tone_base;
        end else begin
            issue_bin <= issue_bin + 10'd4;
        end
    end

    // DESCRAMBLING SEQUENCES
    logic [1:0] code0;
    logic [1:0] code1;

    gold_sequence u_gold_sequence (
        .clk       (gated_clk),
        .rst_n     (rst_n),
        .prepare   (launch && first_lane),
        .cell_id   (n_id),
        .slot      (n_s),
        .symbol0   (l0),
        .symbol1   (l1),
        .seq_start (seq_start),
        .advance   (issue_valid && !issue_last),
        .rewind    (issue_valid && issue_last),
        .ready     (gold_ready),
        .code0     (code0),
        .code1     (code1)
    );

    // CAPTURE READS
    // A tone at bin b sits at position bitrev10(b), which is word bitrev10(b) mod 512, and
    // its half is the low bit of b, fixed by TONE_BASE because the bins step by four.
    function automatic logic [9:0] reverse10(input logic [9:0] value);
        for (int i = 0; i < 10; i++) begin
            reverse10[i] = value[9 - i];
        end
    endfunction

    logic [9:0] capture_position;
    logic [8:0] capture_word;
    logic       read_symbol0;
    logic       read_symbol1;

    assign capture_position = reverse10(issue_bin);
    assign capture_word     = capture_position[8:0];
    assign read_symbol0 = issue_valid && (issue_pass != PASS_SYMBOL1);
    assign read_symbol1 = issue_valid && (issue_pass == PASS_CORRELATE || issue_pass == PASS_SYMBOL1);

    for (genvar l = 0; l < 4; l++) begin : g_capture
        assign cap_men[l][0] = lane_select[l] && read_symbol0;
        assign cap_men[l][1] = lane_select[l] && read_symbol1;

        for (genvar s = 0; s < 2; s++) begin : g_symbol
            assign cap_wen[l][s]  = 1'b0;
            assign cap_addr[l][s] = cap_men[l][s] ? capture_word : 9'd0;
            assign cap_din[l][s]  = 64'd0;
            assign cap_bm[l][s]   = 64'd0;
        end
    end

    // TONE PIPELINE
    // tag_*[n] belong to the tone issued n cycles earlier.
    logic       tag_valid [1:9];
    logic [1:0] tag_pass [1:9];
    logic [7:0] tag_tone [1:9];
    logic       tag_last [1:9];

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int n = 1; n <= 9; n++) begin
                tag_valid[n] <= 1'b0;
                tag_pass[n]  <= PASS_ALIGN;
                tag_tone[n]  <= 8'd0;
                tag_last[n]  <= 1'b0;
            end
        end else begin
            tag_valid[1] <= issue_valid;
            tag_pass[1]  <= issue_pass;
            tag_tone[1]  <= issue_tone;
            tag_last[1]  <= issue_last;
            for (int n = 2; n <= 9; n++) begin
                tag_valid[n] <= tag_valid[n - 1];
                tag_pass[n]  <= tag_pass[n - 1];
                tag_tone[n]  <= tag_tone[n - 1];
                tag_last[n]  <= tag_last[n - 1];
            end
        end
    end

    logic [1:0] code0_delay [0:2];
    logic [1:0] code1_delay [0:2];

    always_ff @(posedge gated_clk) begin
        code0_delay[0] <= code0;
        code1_delay[0] <= code1;
        for (int n = 1; n <= 2; n++) begin
            code0_delay[n] <= code0_delay[n - 1];
            code1_delay[n] <= code1_delay[n - 1];
        end
    end

    // CAPTURED SAMPLES
    logic [1:0][63:0] lane_words;
    logic [31:0]      symbol0_sample;
    logic [31:0]      symbol1_sample;

    assign lane_words = cap_rdata[lane_index];

    always_ff @(posedge gated_clk) begin
        if (tone_base[0]) begin
            symbol0_sample <= lane_words[0][63:32];
            symbol1_sample <= lane_words[1][63:32];
        end else begin
            symbol0_sample <= lane_words[0][31:0];
            symbol1_sample <= lane_words[1][31:0];
        end
    end

    // DESCRAMBLING AND LS ESTIMATE
    // A sign of -1 is applied as a one's complement plus one, and the ones join the rounding
    // constant, so each component is a single sum of three terms.
    function automatic logic [31:0] descramble(input logic [31:0] sample, input logic [1:0] code);
        logic signed [17:0] y_re;
        logic signed [17:0] y_im;
        logic signed [17:0] sum_re;
        logic signed [17:0] sum_im;
        y_re   = 18'(signed'(sample[31:16]));
        y_im   = 18'(signed'(sample[15:0]));
        sum_re = (y_re ^ {18{code[0]}}) + (y_im ^ {18{code[1]}}) + 18'(code[0]) + 18'(code[1]) + 18'sd1;
        sum_im = (y_im ^ {18{code[0]}}) + (y_re ^ {18{!code[1]}}) + 18'(code[0]) + 18'(!code[1]) + 18'sd1;
        return {sum_re[16:1], sum_im[16:1]};
    endfunction

    logic [31:0] estimate0;
    logic [31:0] estimate1;

    assign estimate0 = descramble(symbol0_sample, code0_delay[2]);
    assign estimate1 = descramble(symbol1_sample, code1_delay[2]);

    // MULTIPLIER OPERANDS
    // One multiplier serves every pass: H for the alignment sum, Hn0 for the correlator and
    // the angle for the rotation, each taken as the conjugated operand. A load pass rotates
    // by 32768 + 0j, which returns Hn exactly after the rounding.
    logic [31:0]        multiply_a;
    logic signed [16:0] multiply_b_re;
    logic signed [15:0] multiply_b_im;
    logic signed [15:0] angle_cos;
    logic signed [15:0] angle_sin;
    logic               comb_macro;
    logic [31:0]        comb_word;

    assign comb_macro = lane_index[1];
    assign comb_word  = comb_b_rdata[comb_macro];

    always_ff @(posedge gated_clk) begin
        if (tag_pass[3] == PASS_ALIGN || tag_pass[3] == PASS_SYMBOL0) begin
            multiply_a <= estimate0;
        end else begin
            multiply_a <= estimate1;
        end

        if (tag_pass[3] == PASS_ALIGN) begin
            multiply_b_re <= 17'(signed'(comb_word[31:16]));
            multiply_b_im <= comb_word[15:0];
        end else if (tag_pass[3] == PASS_CORRELATE) begin
            multiply_b_re <= 17'(signed'(estimate0[31:16]));
            multiply_b_im <= estimate0[15:0];
        end else if (load_flag) begin
            multiply_b_re <= 17'sd32768;
            multiply_b_im <= 16'sd0;
        end else begin
            multiply_b_re <= 17'(angle_cos);
            multiply_b_im <= angle_sin;
        end
    end

    logic signed [32:0] product_re;
    logic signed [32:0] product_im;

    complex_conj_multiply u_complex_conj_multiply (
        .clk        (gated_clk),
        .a_re       (multiply_a[31:16]),
        .a_im       (multiply_a[15:0]),
        .b_re       (multiply_b_re),
        .b_im       (multiply_b_im),
        .product_re (product_re),
        .product_im (product_im)
    );

    // ACCUMULATORS
    // The alignment sum and the correlator never grow in the same pass, so they share adders.
    logic signed [41:0] alignment_re;
    logic signed [41:0] alignment_im;
    logic signed [43:0] total_re;
    logic signed [43:0] total_im;
    logic signed [43:0] sum_re;
    logic signed [43:0] sum_im;

    assign total_re = (tag_pass[7] == PASS_ALIGN) ? 44'(alignment_re) : corr_re;
    assign total_im = (tag_pass[7] == PASS_ALIGN) ? 44'(alignment_im) : corr_im;
    assign sum_re   = total_re + 44'(product_re);
    assign sum_im   = total_im + 44'(product_im);

    always_ff @(posedge gated_clk) begin
        if (launch) begin
            alignment_re <= 42'sd0;
            alignment_im <= 42'sd0;
        end else if (tag_valid[7] && tag_pass[7] == PASS_ALIGN) begin
            alignment_re <= 42'(sum_re);
            alignment_im <= 42'(sum_im);
        end

        if (launch && first_lane) begin
            corr_re <= 44'sd0;
            corr_im <= 44'sd0;
        end else if (tag_valid[7] && tag_pass[7] == PASS_CORRELATE) begin
            corr_re <= sum_re;
            corr_im <= sum_im;
        end
    end

    // ALIGNMENT ANGLE
    logic        angle_start;
    logic        angle_done;
    logic [15:0] angle;
    logic [15:0] angle_rounded;
    logic [9:0]  table_index;
    logic        table_pending;

    assign angle_start   = tag_valid[8] && tag_last[8] && tag_pass[8] == PASS_ALIGN;
    assign angle_rounded = angle + 16'd32;

    cordic_angle u_cordic_angle (
        .clk   (gated_clk),
        .rst_n (rst_n),
        .start (angle_start),
        .x     (44'(alignment_re)),
        .y     (44'(alignment_im)),
        .done  (angle_done),
        .angle (angle)
    );

    always_ff @(posedge gated_clk) begin
        if (angle_done) begin
            table_index <= angle_rounded[15:6];
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            table_pending <= 1'b0;
            angle_ready   <= 1'b0;
        end else begin
            table_pending <= angle_done;
            if (launch) begin
                angle_ready <= 1'b0;
            end else if (table_pending) begin
                angle_ready <= 1'b1;
            end
        end
    end

    sincos_rom u_sincos_rom (
        .clk       (gated_clk),
        .index     (table_index),
        .cos_value (angle_cos),
        .sin_value (angle_sin)
    );

    // ROTATION
    // Adding 2^14 and shifting by 15 equals incrementing value >>> 14 and halving it.
    function automatic logic [15:0] round_saturate(input logic signed [18:0] upper);
        logic signed [18:0] rounded;
        rounded = (upper + 19'sd1) >>> 1;
        if (rounded > 19'sd32767) begin
            return 16'h7fff;
        end else if (rounded < -19'sd32768) begin
            return 16'h8000;
        end else begin
            return rounded[15:0];
        end
    endfunction

    logic [31:0] rotated;

    always_ff @(posedge gated_clk) begin
        rotated <= {round_saturate(product_re[32:14]), round_saturate(product_im[32:14])};
    end

    // ROUNDING OFFSET
    // A load pass is an IIR step with alpha 0, which returns the new value exactly.
    logic [2:0]         alpha_next;
    logic [2:0]         alpha_shift;
    logic signed [16:0] rounding;
    logic signed [16:0] adjusted_re;
    logic signed [16:0] adjusted_im;

    assign alpha_next = (load_flag && tag_pass[8] == PASS_SYMBOL0) ? 3'd0 : alpha;
    assign rounding   = (alpha_next == 3'd0) ? 17'sd0 : 17'sd1 <<< (alpha_next - 3'd1);

    always_ff @(posedge gated_clk) begin
        adjusted_re <= 17'(signed'(rotated[31:16])) + rounding;
        adjusted_im <= 17'(signed'(rotated[15:0])) + rounding;
        alpha_shift <= alpha_next;
    end

    // FORWARDING
    // The comb read-modify-write loop takes four cycles, so with one to three tones a word
    // comes back before its write has reached the memory. The newest pending write wins.
    logic        write_valid;
    logic [7:0]  write_tone;
    logic [31:0] write_data;
    logic        write_last;
    logic        previous_valid;
    logic [7:0]  previous_tone;
    logic [31:0] previous_data;
    logic [31:0] second_data;
    logic [1:0]  forward_select;
    logic        tag9_writes;

    assign tag9_writes = tag_valid[9] && tag_pass[9][1];

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            forward_select <= FORWARD_NONE;
        end else if (tag9_writes && tag_tone[9] == tag_tone[8]) begin
            forward_select <= FORWARD_WRITE;
        end else if (write_valid && write_tone == tag_tone[8]) begin
            forward_select <= FORWARD_PREVIOUS;
        end else if (previous_valid && previous_tone == tag_tone[8]) begin
            forward_select <= FORWARD_SECOND;
        end else begin
            forward_select <= FORWARD_NONE;
        end
    end

    // IIR UPDATE
    logic [31:0]        current;
    logic signed [17:0] difference_re;
    logic signed [17:0] difference_im;
    logic [15:0]        step_re;
    logic [15:0]        step_im;
    logic [15:0]        updated_re;
    logic [15:0]        updated_im;

    always_comb begin
        case (forward_select)
            FORWARD_WRITE:    current = write_data;
            FORWARD_PREVIOUS: current = previous_data;
            FORWARD_SECOND:   current = second_data;
            default:          current = comb_word;
        endcase
    end

    assign difference_re = 18'(adjusted_re) - 18'(signed'(current[31:16]));
    assign difference_im = 18'(adjusted_im) - 18'(signed'(current[15:0]));
    assign step_re       = 16'(difference_re >>> alpha_shift);
    assign step_im       = 16'(difference_im >>> alpha_shift);
    assign updated_re    = current[31:16] + step_re;
    assign updated_im    = current[15:0] + step_im;

    // COMB WRITES
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid    <= 1'b0;
            write_last     <= 1'b0;
            previous_valid <= 1'b0;
        end else begin
            write_valid    <= tag9_writes;
            write_last     <= tag9_writes && tag_last[9] && tag_pass[9] == PASS_SYMBOL1;
            previous_valid <= write_valid;
        end
    end

    always_ff @(posedge gated_clk) begin
        write_tone    <= tag_tone[9];
        write_data    <= {updated_re, updated_im};
        previous_tone <= write_tone;
        previous_data <= write_data;
        second_data   <= previous_data;
    end

    assign finish = write_valid && write_last;

    // COMB READS
    // Alignment reads H one cycle after the capture read, updates read it seven cycles after.
    logic       read_valid;
    logic [7:0] read_tone;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= (issue_valid && issue_pass == PASS_ALIGN) || (tag_valid[6] && tag_pass[6][1]);
        end
    end

    always_ff @(posedge gated_clk) begin
        if (issue_valid && issue_pass == PASS_ALIGN) begin
            read_tone <= issue_tone;
        end else begin
            read_tone <= tag_tone[6];
        end
    end

    // COMB BUNDLES
    for (genvar p = 0; p < 2; p++) begin : g_comb
        assign comb_a_men[p]  = write_valid && (comb_macro == p);
        assign comb_a_wen[p]  = comb_a_men[p];
        assign comb_a_addr[p] = comb_a_men[p] ? {lane_index[0], write_tone} : 9'd0;
        assign comb_a_din[p]  = comb_a_men[p] ? write_data : 32'd0;
        assign comb_b_men[p]  = read_valid && (comb_macro == p);
        assign comb_b_wen[p]  = 1'b0;
        assign comb_b_addr[p] = comb_b_men[p] ? {lane_index[0], read_tone} : 9'd0;
        assign comb_b_din[p]  = 32'd0;
    end

    // ASSERTIONS
    // A port B read in the same cycle as a port A write of that word returns an undefined
    // word in the macro, so the tone must take a forwarded value when it reaches the update.
    // The write that met the read is two writes back by then, which only the check needs.
    logic       second_valid;
    logic [7:0] second_tone;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            second_valid <= 1'b0;
            second_tone  <= 8'd0;
        end else begin
            second_valid <= previous_valid;
            second_tone  <= previous_tone;
        end
    end

    collision_forwarded: assert property (@(posedge gated_clk) disable iff (!rst_n)
        !(tag9_writes && second_valid && second_tone == tag_tone[9] && forward_select == FORWARD_NONE));

    // The update of a tone reads its slot on port B two cycles before, so the loop from read
    // address to write-back is four cycles. A port A write to the slot in that cycle or in the
    // two after it is still pending at the read and must reach the update, newest first.
    logic [8:0] update_slot;

    assign update_slot = {lane_index[0], tag_tone[9]};

    comb_loop_four_cycles: assert property (@(posedge gated_clk) disable iff (!rst_n)
        tag9_writes |-> $past(comb_b_men[comb_macro], 2) && $past(comb_b_addr[comb_macro], 2) == update_slot);

    pending_write_forwarded: assert property (@(posedge gated_clk) disable iff (!rst_n)
        tag9_writes |->
            ((comb_a_men[comb_macro] && comb_a_addr[comb_macro] == update_slot)
                 ? current == comb_a_din[comb_macro]
             : ($past(comb_a_men[comb_macro]) && $past(comb_a_addr[comb_macro]) == update_slot)
                 ? current == $past(comb_a_din[comb_macro])
             : ($past(comb_a_men[comb_macro], 2) && $past(comb_a_addr[comb_macro], 2) == update_slot)
                 ? current == $past(comb_a_din[comb_macro], 2)
             : 1'b1));

    // tag_*[1] hold the tone issued in the previous cycle.
    tone_per_cycle: assert property (@(posedge gated_clk) disable iff (!rst_n)
        !(tag_valid[1] && !tag_last[1]
          && !(issue_valid && issue_pass == tag_pass[1] && issue_tone == tag_tone[1] + 8'd1)));

    passes_back_to_back: assert property (@(posedge gated_clk) disable iff (!rst_n)
        !(tag_valid[1] && tag_last[1] && (tag_pass[1] == PASS_ALIGN || tag_pass[1] == PASS_SYMBOL0)
          && !(issue_valid && issue_tone == 8'd0 && issue_pass == tag_pass[1] + 2'd1)));

    comb_reads_exclusive: assert property (@(posedge gated_clk) disable iff (!rst_n)
        !(issue_valid && issue_pass == PASS_ALIGN && tag_valid[6] && tag_pass[6][1]));

endmodule
