// Capture and comb macros with their pin registers, shared by a unit under test and the testbench.
module estimator_memories (
    input  logic                  clk,

    // UNIT BUNDLE
    input  logic [3:0][1:0]       cap_men,
    input  logic [3:0][1:0]       cap_wen,
    input  logic [3:0][1:0][8:0]  cap_addr,
    input  logic [3:0][1:0][63:0] cap_din,
    input  logic [3:0][1:0][63:0] cap_bm,
    input  logic [1:0]            comb_a_men,
    input  logic [1:0]            comb_a_wen,
    input  logic [1:0][8:0]       comb_a_addr,
    input  logic [1:0][31:0]      comb_a_din,
    input  logic [1:0]            comb_b_men,
    input  logic [1:0]            comb_b_wen,
    input  logic [1:0][8:0]       comb_b_addr,
    input  logic [1:0][31:0]      comb_b_din,

    // TESTBENCH BUNDLE
    input  logic                  bench_men,     // every macro at once, comb writes on port A
    input  logic                  bench_wen,
    input  logic [8:0]            bench_addr,
    input  logic [3:0][1:0][63:0] bench_cap_din,
    input  logic [1:0][31:0]      bench_comb_din,

    // READ DATA
    output logic [3:0][1:0][63:0] cap_rdata,
    output logic [1:0][31:0]      comb_a_rdata,
    output logic [1:0][31:0]      comb_b_rdata
);

    // CAPTURE MEMORIES
    for (genvar l = 0; l < 4; l++) begin : g_cap
        for (genvar s = 0; s < 2; s++) begin : g_sym
            logic        men;
            logic        wen;
            logic [8:0]  addr;
            logic [63:0] din;
            logic [63:0] bm;
            logic [63:0] dout;
            logic        read_d1;

            assign men  = cap_men[l][s] | bench_men;
            assign wen  = cap_wen[l][s] | bench_wen;
            assign addr = cap_addr[l][s] | (bench_men ? bench_addr : 9'd0);
            assign din  = cap_din[l][s] | (bench_wen ? bench_cap_din[l][s] : 64'd0);
            assign bm   = cap_bm[l][s] | {64{bench_wen}};

            sram_1p_512x64 u_sram (
                .clk  (clk),
                .men  (men),
                .wen  (wen),
                .ren  (men & ~wen),
                .addr (addr),
                .din  (din),
                .bm   (bm),
                .dout (dout)
            );

            always_ff @(posedge clk) begin
                read_d1 <= men & ~wen;
                if (read_d1) begin
                    cap_rdata[l][s] <= dout;
                end
            end
        end
    end

    // COMB MEMORIES
    for (genvar p = 0; p < 2; p++) begin : g_comb
        logic        a_men;
        logic        a_wen;
        logic [8:0]  a_addr;
        logic [31:0] a_din;
        logic [31:0] a_dout;
        logic        b_men;
        logic [8:0]  b_addr;
        logic [31:0] b_dout;
        logic        a_read_d1;
        logic        b_read_d1;

        assign a_men  = comb_a_men[p] | (bench_men & bench_wen);
        assign a_wen  = comb_a_wen[p] | bench_wen;
        assign a_addr = comb_a_addr[p] | (bench_wen ? bench_addr : 9'd0);
        assign a_din  = comb_a_din[p] | (bench_wen ? bench_comb_din[p] : 32'd0);
        assign b_men  = comb_b_men[p] | (bench_men & ~bench_wen);
        assign b_addr = comb_b_addr[p] | ((bench_men & ~bench_wen) ? bench_addr : 9'd0);

        sram_2p_512x32 u_sram (
            .clk    (clk),
            .a_men  (a_men),
            .a_wen  (a_wen),
            .a_ren  (a_men & ~a_wen),
            .a_addr (a_addr),
            .a_din  (a_din),
            .a_bm   (32'hffff_ffff),
            .a_dout (a_dout),
            .b_men  (b_men),
            .b_wen  (comb_b_wen[p]),
            .b_ren  (b_men & ~comb_b_wen[p]),
            .b_addr (b_addr),
            .b_din  (comb_b_din[p]),
            .b_bm   (32'hffff_ffff),
            .b_dout (b_dout)
        );

        always_ff @(posedge clk) begin
            a_read_d1 <= a_men & ~a_wen;
            b_read_d1 <= b_men & ~comb_b_wen[p];
            if (a_read_d1) begin
                comb_a_rdata[p] <= a_dout;
            end
            if (b_read_d1) begin
                comb_b_rdata[p] <= b_dout;
            end
        end
    end

endmodule
