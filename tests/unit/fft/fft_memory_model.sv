// Capture and comb memories with pin registers, shared by the engine under test and the testbench.
module fft_memory_model (
    input  logic                  clk,
    input  logic                  checking,      // engine run in progress

    // ENGINE BUNDLE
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
    input  logic                  bench_men,     // every macro at once
    input  logic                  bench_wen,
    input  logic [8:0]            bench_addr,
    input  logic [3:0][1:0][63:0] bench_cap_din,
    input  logic [1:0][31:0]      bench_comb_din,

    // READ DATA
    output logic [3:0][1:0][63:0] cap_rdata,
    output logic [1:0][31:0]      comb_a_rdata,
    output logic [1:0][31:0]      comb_b_rdata,
    output int                    errors
);

    initial errors = 0;

    // CAPTURE MEMORIES
    // Each word must be written between two reads in a run, or a stage has
    // read a word before the previous stage wrote it.
    for (genvar l = 0; l < 4; l++) begin : g_lane
        for (genvar s = 0; s < 2; s++) begin : g_sym
            logic        men;
            logic        wen;
            logic [8:0]  addr;
            logic [63:0] din;
            logic [63:0] bm;
            logic [63:0] dout;
            logic        read_d1;
            logic [511:0] pending;

            assign men = cap_men[l][s] | bench_men;
            assign wen = cap_wen[l][s] | bench_wen;
            assign addr = cap_addr[l][s] | (bench_men ? bench_addr : 9'd0);
            assign din = cap_din[l][s] | (bench_wen ? bench_cap_din[l][s] : 64'd0);
            assign bm = cap_bm[l][s] | {64{bench_wen}};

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

            logic checking_d1;

            always @(posedge clk) begin
                checking_d1 <= checking;
                if (checking_d1 && !checking && pending != 0) begin
                    $display("ERROR capture %0d/%0d: a word was read and never written back", l, s);
                    errors = errors + 1;
                end
                if (!checking) begin
                    pending <= '0;
                end
                if (bench_men && cap_men[l][s]) begin
                    $display("ERROR capture %0d/%0d: testbench and engine in one cycle", l, s);
                    errors = errors + 1;
                end
                if (!cap_men[l][s] && (cap_wen[l][s] || cap_addr[l][s] != 0)) begin
                    $display("ERROR capture %0d/%0d: idle bundle not zero", l, s);
                    errors = errors + 1;
                end
                if (!(cap_men[l][s] && cap_wen[l][s]) && (cap_din[l][s] != 0 || cap_bm[l][s] != 0)) begin
                    $display("ERROR capture %0d/%0d: data or mask without a write", l, s);
                    errors = errors + 1;
                end
                if (cap_men[l][s] && cap_wen[l][s] && cap_bm[l][s] != '1) begin
                    $display("ERROR capture %0d/%0d: partial write mask", l, s);
                    errors = errors + 1;
                end
                if (checking && cap_men[l][s] && !cap_wen[l][s]) begin
                    if (pending[cap_addr[l][s]]) begin
                        $display("ERROR capture %0d/%0d word %0d: read again before its write", l, s, cap_addr[l][s]);
                        errors = errors + 1;
                    end
                    pending[cap_addr[l][s]] <= 1'b1;
                end
                if (checking && cap_men[l][s] && cap_wen[l][s]) begin
                    pending[cap_addr[l][s]] <= 1'b0;
                end
            end
        end
    end

    // COMB MEMORIES
    // The testbench writes through port A and reads through port B.
    for (genvar p = 0; p < 2; p++) begin : g_comb
        logic        a_men;
        logic [8:0]  a_addr;
        logic        b_men;
        logic [8:0]  b_addr;
        logic [31:0] a_dout;
        logic [31:0] b_dout;
        logic        a_read_d1;
        logic        b_read_d1;

        assign a_men = comb_a_men[p] | (bench_men & bench_wen);
        assign a_addr = comb_a_addr[p] | ((bench_men & bench_wen) ? bench_addr : 9'd0);
        assign b_men = comb_b_men[p] | (bench_men & ~bench_wen);
        assign b_addr = comb_b_addr[p] | ((bench_men & ~bench_wen) ? bench_addr : 9'd0);

        sram_2p_512x32 u_sram (
            .clk    (clk),
            .a_men  (a_men),
            .a_wen  (bench_wen),
            .a_ren  (a_men & ~bench_wen),
            .a_addr (a_addr),
            .a_din  (bench_wen ? bench_comb_din[p] : 32'd0),
            .a_bm   ({32{bench_wen}}),
            .a_dout (a_dout),
            .b_men  (b_men),
            .b_wen  (1'b0),
            .b_ren  (b_men),
            .b_addr (b_addr),
            .b_din  (32'd0),
            .b_bm   (32'd0),
            .b_dout (b_dout)
        );

        always_ff @(posedge clk) begin
            a_read_d1 <= a_men & ~bench_wen;
            b_read_d1 <= b_men;
            if (a_read_d1) begin
                comb_a_rdata[p] <= a_dout;
            end
            if (b_read_d1) begin
                comb_b_rdata[p] <= b_dout;
            end
        end

        always @(posedge clk) begin
            if (bench_men && (comb_a_men[p] || comb_b_men[p])) begin
                $display("ERROR comb %0d: testbench and engine in one cycle", p);
                errors = errors + 1;
            end
            if (comb_a_wen[p] || comb_b_wen[p] || comb_a_din[p] != 0 || comb_b_din[p] != 0) begin
                $display("ERROR comb %0d: engine drives a write", p);
                errors = errors + 1;
            end
            if ((!comb_a_men[p] && comb_a_addr[p] != 0) || (!comb_b_men[p] && comb_b_addr[p] != 0)) begin
                $display("ERROR comb %0d: idle bundle not zero", p);
                errors = errors + 1;
            end
        end
    end

endmodule
