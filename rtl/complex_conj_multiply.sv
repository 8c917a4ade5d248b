// Product of one complex value and the conjugate of another, over three register stages.
module complex_conj_multiply (
    input  logic               clk,
    input  logic signed [15:0] a_re,
    input  logic signed [15:0] a_im,
    input  logic signed [16:0] b_re,       // 17 bits, so that 32768 passes a value unchanged
    input  logic signed [15:0] b_im,
    output logic signed [32:0] product_re,
    output logic signed [32:0] product_im
);

    // THREE PARTIAL PRODUCTS
    // re = k1 + k2 and im = k1 - k3 use three multipliers instead of four. The sums ahead of
    // them get a register stage of their own, so the multiplier cycle starts at a flop. With
    // b_re at most 2^15 in size both sums of b still fit 17 bits.
    logic signed [16:0] a_sum;
    logic signed [16:0] b_difference;
    logic signed [16:0] b_sum;
    logic signed [15:0] a_re_delay;
    logic signed [15:0] a_im_delay;
    logic signed [16:0] b_re_delay;
    logic signed [32:0] k1;
    logic signed [32:0] k2;
    logic signed [32:0] k3;

    always_ff @(posedge clk) begin
        a_sum        <= 17'(a_re) + 17'(a_im);
        b_difference <= 17'(b_im) - b_re;
        b_sum        <= 17'(b_im) + b_re;
        a_re_delay   <= a_re;
        a_im_delay   <= a_im;
        b_re_delay   <= b_re;
    end

    always_ff @(posedge clk) begin
        k1 <= 33'(b_re_delay) * 33'(a_sum);
        k2 <= 33'(a_im_delay) * 33'(b_difference);
        k3 <= 33'(a_re_delay) * 33'(b_sum);
    end

    // SUMS
    always_ff @(posedge clk) begin
        product_re <= k1 + k2;
        product_im <= k1 - k3;
    end

endmodule
