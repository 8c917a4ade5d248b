// Frequency loop that turns the symbol-to-symbol phase into the next frequency word.
module freq_loop (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic               start,
    input  logic signed [43:0] corr_re,
    input  logic signed [43:0] corr_im,
    input  logic [23:0]        freq_occ,
    input  logic [15:0]        freq_gain,
    input  logic               no_lane,
    output logic               busy,
    output logic               done,
    output logic [23:0]        freq_new
);

    typedef enum logic [2:0] {
        IDLE,
        ANGLE,
        PRODUCT,
        SUM,
        FINISH
    } state_t;

    state_t             state;
    logic [3:0]         gain_bit;
    logic signed [32:0] product;   // angle times gain
    logic               gated_clk;
    logic               angle_start;
    logic               angle_done;
    logic [15:0]        angle;
    logic               finish;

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

    // CORRELATOR ANGLE
    assign angle_start = (state == IDLE) && busy && !no_lane;

    cordic_angle u_cordic_angle (
        .clk   (gated_clk),
        .rst_n (rst_n),
        .start (angle_start),
        .x     (corr_re),
        .y     (corr_im),
        .done  (angle_done),
        .angle (angle)
    );

    // CONTROL
    assign finish = (state == FINISH);

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            state    <= IDLE;
            gain_bit <= 4'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (busy && no_lane) begin
                        state <= FINISH;
                    end else if (busy) begin
                        state <= ANGLE;
                    end
                end

                ANGLE: begin
                    if (angle_done) begin
                        state    <= PRODUCT;
                        gain_bit <= 4'd15;
                    end
                end

                PRODUCT: begin
                    gain_bit <= gain_bit - 4'd1;
                    if (gain_bit == 4'd0) begin
                        state <= SUM;
                    end
                end

                SUM: begin
                    state <= FINISH;
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // LOOP FILTER
    // The product is built most significant gain bit first, one bit per cycle.
    always_ff @(posedge gated_clk) begin
        case (state)
            IDLE: begin
                if (busy && no_lane) begin
                    freq_new <= freq_occ;
                end
            end

            ANGLE: begin
                product <= 33'sd0;
            end

            PRODUCT: begin
                if (freq_gain[gain_bit]) begin
                    product <= (product <<< 1) + 33'(signed'(angle));
                end else begin
                    product <= product <<< 1;
                end
            end

            SUM: begin
                freq_new <= freq_occ + 24'(product >>> 12);
            end

            default: begin
            end
        endcase
    end

endmodule
