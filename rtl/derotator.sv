// Per-lane derotator turning each window sample by the occasion frequency.
module derotator (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic [1:0]         in_write,
    input  logic [1:0]         in_first,
    input  logic signed [11:0] in_re,
    input  logic signed [11:0] in_im,
    input  logic [23:0]        freq,
    input  logic [23:0]        phase0,
    input  logic [23:0]        phase1,
    output logic [1:0]         out_write,
    output logic signed [15:0] out_re,
    output logic signed [15:0] out_im
);

    logic               active;     // clock gate enable, covers the whole pipeline
    logic               gclk;

    logic [1:0]         write1;
    logic [1:0]         first1;
    logic [1:0]         write2;
    logic [1:0]         write3;
    logic [1:0]         write4;
    logic [1:0]         write5;
    logic [1:0]         write6;
    logic [1:0]         write7;

    logic [23:0]        accumulator;
    logic [23:0]        phase;
    logic [9:0]         table_index;
    logic signed [15:0] table_value;
    logic signed [15:0] sine;

    logic signed [11:0] sample_re;
    logic signed [11:0] sample_im;
    logic signed [12:0] sample_sum;

    logic signed [16:0] factor_a;
    logic signed [12:0] factor_b;
    logic signed [29:0] product;
    logic signed [29:0] first_product;
    logic signed [18:0] scaled;
    logic signed [15:0] saturated;
    logic signed [15:0] rotated_re;

    // CLOCK GATE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
        end else begin
            active <= (|in_write) | (|write1) | (|write2) | (|write3) | (|write4) | (|write5) | (|write6)
                    | (|write7);
        end
    end

    clock_gate u_clock_gate (
        .clk     (clk),
        .enable  (active),
        .scan_en (scan_en),
        .gclk    (gclk)
    );

    // SAMPLE FLAGS
    // The window flags run on the free clock because they arrive before the gate opens.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write1 <= 2'b00;
            first1 <= 2'b00;
        end else begin
            write1 <= in_write;
            first1 <= in_first;
        end
    end

    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            write2    <= 2'b00;
            write3    <= 2'b00;
            write4    <= 2'b00;
            write5    <= 2'b00;
            write6    <= 2'b00;
            write7    <= 2'b00;
            out_write <= 2'b00;
        end else begin
            write2    <= write1;
            write3    <= write2;
            write4    <= write3;
            write5    <= write4;
            write6    <= write5;
            write7    <= write6;
            out_write <= write7;
        end
    end

    // PHASE ACCUMULATOR
    always_comb begin
        if (first1[0]) begin
            phase = phase0;
        end else if (first1[1]) begin
            phase = phase1;
        end else begin
            phase = accumulator;
        end
    end

    // SINE TABLE
    // One table serves both values, sine first and cosine a quarter turn later on the next cycle.
    // The index then holds, so the cosine stays at the table output for the last two products.
    always_ff @(posedge gclk) begin
        if (|write1) begin
            accumulator <= phase + freq;
            table_index <= phase[23:14] + {9'd0, phase[13]};
        end else if (|write2) begin
            table_index[9:8] <= table_index[9:8] + 2'd1;
        end
    end

    sincos_rom u_sincos_rom (
        .clk       (gclk),
        .index     (table_index),
        .cos_value (),
        .sin_value (table_value)
    );

    always_ff @(posedge gclk) begin
        if (|write3) begin
            sine <= table_value;
        end
    end

    // SAMPLE HOLD
    // The aligner holds its sample for at least three cycles, so it is still valid two cycles after in_write.
    always_ff @(posedge gclk) begin
        if (|write2) begin
            sample_re  <= in_re;
            sample_im  <= in_im;
            sample_sum <= 13'(in_re) + 13'(in_im);
        end
    end

    // SHARED MULTIPLIER
    // re*c + im*s = s*(re+im) + re*(c-s) and im*c - re*s = im*(c+s) - s*(re+im) take three products.
    // One multiplier serves them on consecutive cycles because samples come at least three cycles apart.
    always_ff @(posedge gclk) begin
        if (|write3) begin
            factor_a <= 17'(table_value);
            factor_b <= sample_sum;
        end else if (|write4) begin
            factor_a <= 17'(table_value) - 17'(sine);
            factor_b <= 13'(sample_re);
        end else begin
            factor_a <= 17'(table_value) + 17'(sine);
            factor_b <= 13'(sample_im);
        end
        product <= factor_a * factor_b;
    end

    // ROUND AND SATURATE
    // One adder forms the real part with write6 and the imaginary part with write7.
    // The first product is inverted in between, and the carry-in completes its negation.
    assign scaled = 19'((product + first_product + {19'd0, 1'b1, 9'd0, |write7}) >>> 11);

    always_comb begin
        if (scaled > 19'sd32767) begin
            saturated = 16'sd32767;
        end else if (scaled < -19'sd32768) begin
            saturated = -16'sd32768;
        end else begin
            saturated = scaled[15:0];
        end
    end

    always_ff @(posedge gclk) begin
        if (|write5) begin
            first_product <= product;
        end else if (|write6) begin
            first_product <= ~first_product;
        end
        rotated_re <= saturated;
        out_re     <= rotated_re;
        out_im     <= saturated;
    end

endmodule
