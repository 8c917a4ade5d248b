// Gold sequences of both TRS symbols, two chips per tone, sharing the first m-sequence.
module gold_sequence (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        prepare,
    input  logic [9:0]  cell_id,
    input  logic [4:0]  slot,
    input  logic [3:0]  symbol0,
    input  logic [3:0]  symbol1,
    input  logic [11:0] seq_start,
    input  logic        advance,
    input  logic        rewind,
    output logic        ready,
    output logic [1:0]  code0,
    output logic [1:0]  code1
);

    typedef enum logic [1:0] {
        IDLE,
        MULTIPLY,
        COMBINE,
        SKIP
    } phase_t;

    phase_t      phase;
    logic [3:0]  multiplier_bit;
    logic [12:0] pairs_left;     // chip pairs still to skip
    logic [30:0] x1;             // bit i holds x1(n + i)
    logic [30:0] x2_symbol0;
    logic [30:0] x2_symbol1;
    logic [30:0] x1_first;       // state at the first tone of a pass
    logic [30:0] x2_symbol0_first;
    logic [30:0] x2_symbol1_first;

    // SEQUENCE STEPS
    function automatic logic [30:0] x1_step(input logic [30:0] window);
        return {window[3] ^ window[0], window[30:1]};
    endfunction

    function automatic logic [30:0] x2_step(input logic [30:0] window);
        return {window[3] ^ window[2] ^ window[1] ^ window[0], window[30:1]};
    endfunction

    logic [30:0] x1_pair;
    logic [30:0] x2_symbol0_pair;
    logic [30:0] x2_symbol1_pair;

    assign x1_pair         = x1_step(x1_step(x1));
    assign x2_symbol0_pair = x2_step(x2_step(x2_symbol0));
    assign x2_symbol1_pair = x2_step(x2_step(x2_symbol1));

    // INITIAL VALUE FACTORS
    // c_init = 2^10 * (14 * slot + symbol + 1) * (2 * cell_id + 1) + cell_id, and the
    // product of the two factors stays below 2^20.
    logic [8:0]  symbol0_factor;
    logic [8:0]  symbol1_factor;
    logic [10:0] cell_factor;
    logic [19:0] symbol0_product;
    logic [19:0] symbol1_product;

    assign symbol0_factor  = 9'(slot) * 9'd14 + 9'(symbol0) + 9'd1;
    assign symbol1_factor  = 9'(slot) * 9'd14 + 9'(symbol1) + 9'd1;
    assign cell_factor     = {cell_id, 1'b1};
    assign symbol0_product = {x2_symbol0[18:0], 1'b0} + (cell_factor[multiplier_bit] ? 20'(symbol0_factor) : 20'd0);
    assign symbol1_product = {x2_symbol1[18:0], 1'b0} + (cell_factor[multiplier_bit] ? 20'(symbol1_factor) : 20'd0);

    // CONTROL
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase          <= IDLE;
            ready          <= 1'b0;
            multiplier_bit <= 4'd0;
            pairs_left     <= 13'd0;
        end else begin
            case (phase)
                IDLE: begin
                    if (prepare) begin
                        phase          <= MULTIPLY;
                        ready          <= 1'b0;
                        multiplier_bit <= 4'd10;
                        pairs_left     <= 13'd800 + 13'(seq_start);
                    end
                end

                MULTIPLY: begin
                    multiplier_bit <= multiplier_bit - 4'd1;
                    if (multiplier_bit == 4'd0) begin
                        phase <= COMBINE;
                    end
                end

                COMBINE: begin
                    phase <= SKIP;
                end

                default: begin
                    if (pairs_left != 13'd0) begin
                        pairs_left <= pairs_left - 13'd1;
                    end else begin
                        phase <= IDLE;
                        ready <= 1'b1;
                    end
                end
            endcase
        end
    end

    // SEQUENCE STATE
    // x2 holds the initial value product while it is built, most significant bit first.
    // The 1600 + 2 * SEQ_START chips are then skipped two per cycle, which takes at most
    // 4,895 cycles and only runs for the first lane of an occasion.
    always_ff @(posedge clk) begin
        case (phase)
            IDLE: begin
                if (prepare) begin
                    x1         <= 31'd1;
                    x2_symbol0 <= 31'd0;
                    x2_symbol1 <= 31'd0;
                end else if (rewind) begin
                    x1         <= x1_first;
                    x2_symbol0 <= x2_symbol0_first;
                    x2_symbol1 <= x2_symbol1_first;
                end else if (advance) begin
                    x1         <= x1_pair;
                    x2_symbol0 <= x2_symbol0_pair;
                    x2_symbol1 <= x2_symbol1_pair;
                end
            end

            MULTIPLY: begin
                x2_symbol0 <= 31'(symbol0_product);
                x2_symbol1 <= 31'(symbol1_product);
            end

            COMBINE: begin
                x2_symbol0 <= {x2_symbol0[20:0], cell_id};
                x2_symbol1 <= {x2_symbol1[20:0], cell_id};
            end

            default: begin
                if (pairs_left != 13'd0) begin
                    x1         <= x1_pair;
                    x2_symbol0 <= x2_symbol0_pair;
                    x2_symbol1 <= x2_symbol1_pair;
                end else begin
                    x1_first         <= x1;
                    x2_symbol0_first <= x2_symbol0;
                    x2_symbol1_first <= x2_symbol1;
                end
            end
        endcase
    end

    // CHIPS OF THE CURRENT TONE
    assign code0 = x1[1:0] ^ x2_symbol0[1:0];
    assign code1 = x1[1:0] ^ x2_symbol1[1:0];

endmodule
