// Angle of a wide complex value by sequential CORDIC vectoring.
module cordic_angle (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               start,
    input  logic signed [43:0] x,
    input  logic signed [43:0] y,
    output logic               done,
    output logic [15:0]        angle
);

    typedef enum logic [2:0] {
        IDLE,
        MAGNITUDE,
        LENGTH,
        SCALE_X,
        SCALE_Y,
        SIGN,
        ROTATE
    } state_t;

    state_t             state;
    logic [3:0]         step;
    logic [43:0]        magnitude;   // same bit length as max(|x|, |y|)
    logic [5:0]         length;
    logic signed [23:0] x_value;
    logic signed [23:0] y_value;

    // ARCTANGENT TABLE
    function automatic logic [15:0] arctangent(input logic [3:0] index);
        case (index)
            4'd0:    return 16'd8192;
            4'd1:    return 16'd4836;
            4'd2:    return 16'd2555;
            4'd3:    return 16'd1297;
            4'd4:    return 16'd651;
            4'd5:    return 16'd326;
            4'd6:    return 16'd163;
            4'd7:    return 16'd81;
            4'd8:    return 16'd41;
            4'd9:    return 16'd20;
            4'd10:   return 16'd10;
            4'd11:   return 16'd5;
            4'd12:   return 16'd3;
            4'd13:   return 16'd1;
            4'd14:   return 16'd1;
            default: return 16'd0;
        endcase
    endfunction

    // INPUT MAGNITUDE
    // The negation is written as a plain carry chain because it has a whole cycle to settle.
    function automatic logic [43:0] absolute(input logic [43:0] value);
        logic lower_set;
        lower_set = 1'b0;
        for (int i = 0; i < 44; i++) begin
            absolute[i] = value[i] ^ (value[43] && lower_set);
            lower_set   = lower_set || value[i];
        end
    endfunction

    function automatic logic [5:0] bit_length(input logic [43:0] value);
        bit_length = 6'd0;
        for (int i = 0; i < 44; i++) begin
            if (value[i]) begin
                bit_length = 6'(i + 1);
            end
        end
    endfunction

    // NORMALISATION
    // Both inputs are scaled so that the larger magnitude has exactly 20 bits, which is
    // (value * 2^20) >>> length. One shifter serves x and then y, so the inputs must stay
    // stable until the second scaling cycle.
    logic signed [43:0] operand;
    logic signed [23:0] scaled;

    assign operand = (state == SCALE_X) ? x : y;
    assign scaled  = 24'(signed'({operand, 20'd0}) >>> length);

    function automatic logic [23:0] negate(input logic [23:0] value);
        logic lower_set;
        lower_set = 1'b0;
        for (int i = 0; i < 24; i++) begin
            negate[i] = value[i] ^ lower_set;
            lower_set = lower_set || value[i];
        end
    endfunction

    // ROTATION STEP
    // After normalisation both values fit 21 bits and grow below 2^22, so 24 bits are enough.
    // A negative y turns the vector up, a positive or zero y turns it down.
    logic signed [23:0] x_shifted;
    logic signed [23:0] y_shifted;
    logic               turn_up;
    logic signed [23:0] x_next;
    logic signed [23:0] y_next;
    logic [15:0]        angle_next;

    assign x_shifted  = x_value >>> step;
    assign y_shifted  = y_value >>> step;
    assign turn_up    = y_value[23];
    assign x_next     = x_value + (y_shifted ^ {24{turn_up}}) + 24'(turn_up);
    assign y_next     = y_value + (x_shifted ^ {24{!turn_up}}) + 24'(!turn_up);
    assign angle_next = angle + (arctangent(step) ^ {16{turn_up}}) + 16'(turn_up);

    // CONTROL
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            step  <= 4'd0;
            done  <= 1'b0;
        end else begin
            done <= 1'b0;
            case (state)
                IDLE: begin
                    if (start) begin
                        state <= MAGNITUDE;
                    end
                end

                MAGNITUDE: begin
                    state <= LENGTH;
                end

                LENGTH: begin
                    state <= SCALE_X;
                end

                SCALE_X: begin
                    if (length == 6'd0) begin
                        state <= IDLE;
                        done  <= 1'b1;
                    end else begin
                        state <= SCALE_Y;
                    end
                end

                SCALE_Y: begin
                    state <= SIGN;
                end

                SIGN: begin
                    state <= ROTATE;
                    step  <= 4'd0;
                end

                default: begin
                    step <= step + 4'd1;
                    if (step == 4'd15) begin
                        state <= IDLE;
                        done  <= 1'b1;
                    end
                end
            endcase
        end
    end

    // DATAPATH
    always_ff @(posedge clk) begin
        case (state)
            MAGNITUDE: begin
                magnitude <= absolute(x) | absolute(y);
            end

            LENGTH: begin
                length <= bit_length(magnitude);
            end

            SCALE_X: begin
                x_value <= scaled;
                angle   <= 16'd0;
            end

            SCALE_Y: begin
                y_value <= scaled;
            end

            SIGN: begin
                if (x_value[23]) begin
                    x_value <= negate(x_value);
                    y_value <= negate(y_value);
                    angle   <= 16'h8000;
                end
            end

            ROTATE: begin
                x_value <= x_next;
                y_value <= y_next;
                angle   <= angle_next;
            end

            default: begin
            end
        endcase
    end

endmodule
