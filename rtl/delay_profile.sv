// Leading-edge timing from the delay profile summed over the present lanes.
module delay_profile (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,
    input  logic                  start,
    input  logic [3:0]            lane_mask,
    input  logic [4:0]            edge_shift,
    input  logic [7:0]            edge_window,
    output logic                  busy,
    output logic                  done,
    output logic [15:0]           timing,
    output logic                  empty,

    // CAPTURE MEMORIES
    output logic [3:0][1:0]       cap_men,
    output logic [3:0][1:0]       cap_wen,
    output logic [3:0][1:0][8:0]  cap_addr,
    output logic [3:0][1:0][63:0] cap_din,
    output logic [3:0][1:0][63:0] cap_bm,
    input  logic [3:0][1:0][63:0] cap_rdata
);

    typedef enum logic [3:0] {
        IDLE,
        PEAK,
        PEAK_DRAIN,
        THRESHOLD_CHECK,
        THRESHOLD,
        EDGE,
        EDGE_DRAIN,
        NUMERATOR,
        DENOMINATOR,
        DIVIDE,
        FINISH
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

    // LANE ORDER
    function automatic logic [1:0] lowest_lane(input logic [2:0] mask);
        if (mask[0]) begin
            return 2'd0;
        end else if (mask[1]) begin
            return 2'd1;
        end else if (mask[2]) begin
            return 2'd2;
        end else begin
            return 2'd3;
        end
    endfunction

    state_t     state;
    logic       issue_valid;
    logic [7:0] issue_bin;
    logic [1:0] issue_lane;
    logic       issue_component;
    logic       issue_window;
    logic [8:0] bins_left;         // bins after the current one in this pass
    logic [3:0] higher_lanes;
    logic       issue_first;
    logic       issue_complete;
    logic [1:0] first_lane;

    assign first_lane     = lowest_lane(lane_mask[2:0]);
    assign higher_lanes   = lane_mask & ~((4'd2 << issue_lane) - 4'd1);
    assign issue_first    = (issue_lane == first_lane) && !issue_component;
    assign issue_complete = (higher_lanes == 4'd0) && issue_component;

    // BIN READS
    // Bin d of a lane sits at position bitrev8(d), which is word bitrev8(d) mod 128, half d[0].
    // Each word is read once per square pair, and the im square reuses the sample.
    function automatic logic [8:0] bin_word(input logic [7:0] bin);
        for (int i = 0; i < 7; i++) begin
            bin_word[i] = bin[7 - i];
        end
        bin_word[8:7] = 2'd0;
    endfunction

    logic [8:0] read_word;

    assign read_word = bin_word(issue_bin);

    for (genvar l = 0; l < 4; l++) begin : g_capture
        assign cap_men[l][0] = issue_valid && !issue_component && (issue_lane == l);
        assign cap_men[l][1] = 1'b0;

        for (genvar s = 0; s < 2; s++) begin : g_symbol
            assign cap_wen[l][s]  = 1'b0;
            assign cap_addr[l][s] = cap_men[l][s] ? read_word : 9'd0;
            assign cap_din[l][s]  = 64'd0;
            assign cap_bm[l][s]   = 64'd0;
        end
    end

    // SQUARE PIPELINE
    // tag_*[n] belong to the square issued n cycles earlier.
    logic       tag_valid [1:5];
    logic [7:0] tag_bin [1:5];
    logic [1:0] tag_lane [1:5];
    logic       tag_component [1:5];   // 0 squares re, 1 squares im
    logic       tag_first [1:5];       // first square of the bin
    logic       tag_complete [1:5];    // last square of the bin
    logic       tag_last_bin [1:5];
    logic       tag_window [1:5];      // bin takes part in the edge search
    logic       edge_found;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int n = 1; n <= 5; n++) begin
                tag_valid[n] <= 1'b0;
            end
        end else if (edge_found) begin
            for (int n = 1; n <= 5; n++) begin
                tag_valid[n] <= 1'b0;
            end
        end else begin
            tag_valid[1] <= issue_valid;
            for (int n = 2; n <= 5; n++) begin
                tag_valid[n] <= tag_valid[n - 1];
            end
        end
    end

    always_ff @(posedge gated_clk) begin
        tag_bin[1]       <= issue_bin;
        tag_lane[1]      <= issue_lane;
        tag_component[1] <= issue_component;
        tag_first[1]     <= issue_first;
        tag_complete[1]  <= issue_complete;
        tag_last_bin[1]  <= (bins_left == 9'd0);
        tag_window[1]    <= issue_window;
        for (int n = 2; n <= 5; n++) begin
            tag_bin[n]       <= tag_bin[n - 1];
            tag_lane[n]      <= tag_lane[n - 1];
            tag_component[n] <= tag_component[n - 1];
            tag_first[n]     <= tag_first[n - 1];
            tag_complete[n]  <= tag_complete[n - 1];
            tag_last_bin[n]  <= tag_last_bin[n - 1];
            tag_window[n]    <= tag_window[n - 1];
        end
    end

    // SQUARES AND BIN POWER
    logic [63:0]        lane_word;
    logic [31:0]        sample;
    logic signed [15:0] operand;
    logic signed [31:0] square;
    logic [34:0]        bin_power;

    always_comb begin
        case (tag_lane[2])
            2'd0:    lane_word = cap_rdata[0][0];
            2'd1:    lane_word = cap_rdata[1][0];
            2'd2:    lane_word = cap_rdata[2][0];
            default: lane_word = cap_rdata[3][0];
        endcase
    end

    assign operand = tag_component[3] ? sample[15:0] : sample[31:16];

    always_ff @(posedge gated_clk) begin
        if (!tag_component[2]) begin
            if (tag_bin[2][0]) begin
                sample <= lane_word[63:32];
            end else begin
                sample <= lane_word[31:0];
            end
        end
        square <= operand * operand;
        if (tag_first[4]) begin
            bin_power <= 35'(unsigned'(square));
        end else begin
            bin_power <= bin_power + 35'(unsigned'(square));
        end
    end

    // SHARED SUBTRACTOR
    // One subtractor compares each bin, then forms the numerator, the denominator and the
    // restoring division steps.
    logic [34:0] reference;      // peak power, then threshold, then division remainder
    logic [34:0] edge_power;     // P[e], then P[e] - P[e-1]
    logic [34:0] before_power;   // P[e-1]
    logic [35:0] minuend;
    logic [34:0] subtrahend;
    logic [36:0] difference;
    logic        borrow;
    logic        equal;

    always_comb begin
        case (state)
            NUMERATOR: begin
                minuend    = 36'(reference);
                subtrahend = before_power;
            end

            DENOMINATOR: begin
                minuend    = 36'(edge_power);
                subtrahend = before_power;
            end

            DIVIDE: begin
                minuend    = {reference, 1'b0};
                subtrahend = edge_power;
            end

            default: begin
                minuend    = 36'(bin_power);
                subtrahend = reference;
            end
        endcase
    end

    assign difference = {1'b0, minuend} - {2'b0, subtrahend};
    assign borrow     = difference[36];
    assign equal      = (difference == 37'd0);

    // PEAK AND LEADING EDGE
    logic        bin_complete;
    logic [7:0]  peak_bin;
    logic [4:0]  shift_left;
    logic [34:0] last_power;     // power of the bin before the one being judged
    logic [7:0]  edge_bin;
    logic [2:0]  quotient;
    logic [1:0]  divide_step;

    assign bin_complete = tag_valid[5] && tag_complete[5];
    assign edge_found   = (state == EDGE || state == EDGE_DRAIN) && bin_complete && tag_window[5] && !borrow;

    always_ff @(posedge gated_clk) begin
        if (bin_complete) begin
            last_power <= bin_power;
        end

        if (edge_found) begin
            edge_power   <= bin_power;
            before_power <= last_power;
            edge_bin     <= tag_bin[5];
        end

        case (state)
            IDLE: begin
                reference <= 35'd0;
                peak_bin  <= 8'd0;
            end

            PEAK, PEAK_DRAIN: begin
                if (bin_complete && !borrow && !equal) begin
                    reference <= bin_power;
                    peak_bin  <= tag_bin[5];
                end
                shift_left <= edge_shift;
            end

            THRESHOLD: begin
                if (shift_left != 5'd0) begin
                    reference  <= reference >> 1;
                    shift_left <= shift_left - 5'd1;
                end
            end

            NUMERATOR: begin
                reference   <= difference[34:0];
                divide_step <= 2'd0;
            end

            DENOMINATOR: begin
                edge_power <= difference[34:0];
            end

            DIVIDE: begin
                quotient    <= {quotient[1:0], !borrow};
                divide_step <= divide_step + 2'd1;
                if (!borrow) begin
                    reference <= difference[34:0];
                end else begin
                    reference <= {reference[33:0], 1'b0};
                end
            end

            default: begin
            end
        endcase
    end

    // CONTROL
    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            state           <= IDLE;
            issue_valid     <= 1'b0;
            issue_bin       <= 8'd0;
            issue_lane      <= 2'd0;
            issue_component <= 1'b0;
            issue_window    <= 1'b0;
            bins_left       <= 9'd0;
            timing          <= 16'd0;
            empty           <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (busy) begin
                        if (lane_mask == 4'd0) begin
                            state  <= FINISH;
                            timing <= 16'd0;
                            empty  <= 1'b1;
                        end else begin
                            state           <= PEAK;
                            issue_valid     <= 1'b1;
                            issue_bin       <= 8'd0;
                            issue_lane      <= first_lane;
                            issue_component <= 1'b0;
                            issue_window    <= 1'b0;
                            bins_left       <= 9'd255;
                        end
                    end
                end

                PEAK, EDGE: begin
                    if (edge_found) begin
                        state       <= NUMERATOR;
                        issue_valid <= 1'b0;
                    end else if (!issue_component) begin
                        issue_component <= 1'b1;
                    end else if (higher_lanes != 4'd0) begin
                        issue_lane      <= lowest_lane(higher_lanes[2:0]);
                        issue_component <= 1'b0;
                    end else if (bins_left != 9'd0) begin
                        issue_bin       <= issue_bin + 8'd1;
                        issue_lane      <= first_lane;
                        issue_component <= 1'b0;
                        issue_window    <= (state == EDGE);
                        bins_left       <= bins_left - 9'd1;
                    end else begin
                        issue_valid <= 1'b0;
                        if (state == PEAK) begin
                            state <= PEAK_DRAIN;
                        end else begin
                            state <= EDGE_DRAIN;
                        end
                    end
                end

                PEAK_DRAIN: begin
                    if (bin_complete && tag_last_bin[5]) begin
                        state <= THRESHOLD_CHECK;
                    end
                end

                THRESHOLD_CHECK: begin
                    if (reference == 35'd0) begin
                        state  <= FINISH;
                        timing <= 16'd0;
                        empty  <= 1'b1;
                    end else begin
                        state <= THRESHOLD;
                    end
                end

                THRESHOLD: begin
                    if (shift_left == 5'd0) begin
                        state           <= EDGE;
                        issue_valid     <= 1'b1;
                        issue_bin       <= peak_bin - edge_window - 8'd1;
                        issue_lane      <= first_lane;
                        issue_component <= 1'b0;
                        issue_window    <= 1'b0;
                        bins_left       <= 9'(edge_window) + 9'd1;
                    end
                end

                EDGE_DRAIN: begin
                    if (edge_found) begin
                        state <= NUMERATOR;
                    end
                end

                NUMERATOR: begin
                    empty <= 1'b0;
                    if (borrow || equal) begin
                        state  <= FINISH;
                        timing <= {4'd0, edge_bin, 4'd0};
                    end else begin
                        state <= DENOMINATOR;
                    end
                end

                DENOMINATOR: begin
                    state <= DIVIDE;
                end

                DIVIDE: begin
                    if (divide_step == 2'd3) begin
                        state  <= FINISH;
                        timing <= {4'd0, edge_bin - 8'd1, quotient, !borrow};
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    assign finish = (state == FINISH);

endmodule
