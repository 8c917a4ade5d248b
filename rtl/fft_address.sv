// Stage, group and slot counter of a transform run, with its word and twiddle addresses.
module fft_address (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       start,
    input  logic       inverse,     // 256-point IFFT instead of the 1024-point FFT
    output logic       active,
    output logic [1:0] slot,        // [1] second memory, [0] second word
    output logic       first_stage,
    output logic       last,
    output logic [8:0] word,
    output logic [9:0] twiddle      // sine table index
);

    logic [3:0] stage;
    logic [7:0] group;
    logic [3:0] last_stage;
    logic [7:0] last_group;

    assign last_stage = inverse ? 4'd7 : 4'd9;
    assign last_group = inverse ? 8'd63 : 8'd255;

    // COUNTER
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            stage <= '0;
            group <= '0;
            slot <= '0;
        end else if (start) begin
            active <= 1'b1;
            stage <= '0;
            group <= '0;
            slot <= '0;
        end else if (active) begin
            slot <= slot + 2'd1;
            if (slot == 2'd3) begin
                if (group == last_group) begin
                    group <= '0;
                    stage <= stage + 4'd1;
                    if (stage == last_stage) begin
                        active <= 1'b0;
                    end
                end else begin
                    group <= group + 8'd1;
                end
            end
        end
    end

    assign first_stage = (stage == 4'd0);
    assign last = active && slot == 2'd3 && group == last_group && stage == last_stage;

    // WORD ADDRESS
    // The pair of a group differs in bit split, which is the span's bit from
    // stage 1 on. Stage 0 pairs its words the same way as stage 1, since each
    // of its butterflies lies within one word.
    logic [3:0] split;
    logic       second_word;
    logic [8:0] group_low;
    logic [8:0] group_high;

    assign split = (inverse ? 4'd7 : 4'd9) - (first_stage ? 4'd1 : stage);
    assign second_word = slot[0];
    assign group_low = {1'b0, group};
    assign group_high = {group, 1'b0};

    always_comb begin
        for (int k = 0; k < 9; k++) begin
            if (4'(k) < split) begin
                word[k] = group_low[k];
            end else if (4'(k) == split) begin
                word[k] = second_word;
            end else begin
                word[k] = group_high[k];
            end
        end
    end

    // TWIDDLE INDEX
    // The IFFT uses every fourth table entry, and negating the index conjugates
    // the twiddle because the table is exactly symmetric.
    logic [8:0] spread;
    logic [8:0] angle;

    assign spread = ({1'b0, group} << stage) & (inverse ? 9'd127 : 9'd511);
    assign angle = first_stage ? word : spread;
    assign twiddle = inverse ? 10'd0 - {angle[7:0], 2'b00} : {1'b0, angle};

endmodule
