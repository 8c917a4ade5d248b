// Radix-2 decimation-in-frequency butterfly with twiddle product, rounding and saturation.
module fft_butterfly (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               valid,      // operands belong to a lane of the run
    input  logic [31:0]        a,          // {re, im}
    input  logic [31:0]        b,
    input  logic signed [15:0] cos_value,  // twiddle of these operands
    input  logic signed [15:0] sin_value,
    output logic [31:0]        a_out,      // (a + b) / 2
    output logic [31:0]        b_out,      // (a - b) * twiddle
    output logic               clamped     // b_out was saturated
);

    logic [2:0] valid_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_q <= '0;
        end else begin
            valid_q <= {valid_q[1:0], valid};
        end
    end

    // SUM AND DIFFERENCE
    // The product takes three multipliers instead of four, from the sum of
    // the difference's parts and from the sum and difference of the twiddle's.
    logic signed [15:0] a_re;
    logic signed [15:0] a_im;
    logic signed [15:0] b_re;
    logic signed [15:0] b_im;
    logic signed [16:0] sum_re;
    logic signed [16:0] sum_im;
    logic signed [16:0] diff_re;
    logic signed [16:0] diff_im;
    logic signed [17:0] diff_parts;
    logic signed [15:0] cos_q;
    logic signed [16:0] cos_plus_sin;
    logic signed [16:0] cos_minus_sin;

    assign a_re = a[31:16];
    assign a_im = a[15:0];
    assign b_re = b[31:16];
    assign b_im = b[15:0];

    always_ff @(posedge clk) begin
        sum_re <= a_re + b_re;
        sum_im <= a_im + b_im;
        diff_re <= a_re - b_re;
        diff_im <= a_im - b_im;
        diff_parts <= (18'(a_re) + 18'(a_im)) - (18'(b_re) + 18'(b_im));
        cos_q <= cos_value;
        cos_plus_sin <= cos_value + sin_value;
        cos_minus_sin <= cos_value - sin_value;
    end

    // PRODUCTS
    logic signed [33:0] common;        // (diff_re + diff_im) * cos
    logic signed [33:0] re_part;       // diff_im * (cos - sin)
    logic signed [33:0] im_part;       // diff_re * (cos + sin)
    logic signed [16:0] sum_re_rounded;
    logic signed [16:0] sum_im_rounded;
    logic [31:0]        half_sum;

    assign sum_re_rounded = sum_re + 17'sd1;
    assign sum_im_rounded = sum_im + 17'sd1;

    always_ff @(posedge clk) begin
        common <= diff_parts * cos_q;
        re_part <= diff_im * cos_minus_sin;
        im_part <= diff_re * cos_plus_sin;
        half_sum <= {sum_re_rounded[16:1], sum_im_rounded[16:1]};
    end

    // ROUNDED PRODUCT
    logic signed [33:0] full_re;
    logic signed [33:0] full_im;
    logic signed [17:0] product_re;
    logic signed [17:0] product_im;
    logic [31:0]        half_sum_delayed;

    assign full_re = common - re_part + 34'sd32768;
    assign full_im = common - im_part + 34'sd32768;

    always_ff @(posedge clk) begin
        product_re <= full_re[33:16];
        product_im <= full_im[33:16];
        half_sum_delayed <= half_sum;
    end

    // SATURATION
    logic clamp_re;
    logic clamp_im;

    assign clamp_re = (product_re[17:15] != 3'b000) && (product_re[17:15] != 3'b111);
    assign clamp_im = (product_im[17:15] != 3'b000) && (product_im[17:15] != 3'b111);

    always_ff @(posedge clk) begin
        a_out <= half_sum_delayed;
        b_out[31:16] <= clamp_re ? {product_re[17], {15{~product_re[17]}}} : product_re[15:0];
        b_out[15:0] <= clamp_im ? {product_im[17], {15{~product_im[17]}}} : product_im[15:0];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clamped <= 1'b0;
        end else begin
            clamped <= valid_q[2] && (clamp_re || clamp_im);
        end
    end

endmodule
