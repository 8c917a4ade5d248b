// Request merging and pin read registers for the capture and comb memories.
module mem_access (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,

    // CAPTURE CONTROL
    input  logic [3:0][1:0]       capture_cap_men,
    input  logic [3:0][1:0]       capture_cap_wen,
    input  logic [3:0][1:0][8:0]  capture_cap_addr,
    input  logic [3:0][1:0][63:0] capture_cap_din,
    input  logic [3:0][1:0][63:0] capture_cap_bm,

    // FFT ENGINE
    input  logic [3:0][1:0]       fft_cap_men,
    input  logic [3:0][1:0]       fft_cap_wen,
    input  logic [3:0][1:0][8:0]  fft_cap_addr,
    input  logic [3:0][1:0][63:0] fft_cap_din,
    input  logic [3:0][1:0][63:0] fft_cap_bm,
    input  logic [1:0]            fft_comb_a_men,
    input  logic [1:0]            fft_comb_a_wen,
    input  logic [1:0][8:0]       fft_comb_a_addr,
    input  logic [1:0][31:0]      fft_comb_a_din,
    input  logic [1:0]            fft_comb_b_men,
    input  logic [1:0]            fft_comb_b_wen,
    input  logic [1:0][8:0]       fft_comb_b_addr,
    input  logic [1:0][31:0]      fft_comb_b_din,

    // COMB UPDATE
    input  logic [3:0][1:0]       update_cap_men,
    input  logic [3:0][1:0]       update_cap_wen,
    input  logic [3:0][1:0][8:0]  update_cap_addr,
    input  logic [3:0][1:0][63:0] update_cap_din,
    input  logic [3:0][1:0][63:0] update_cap_bm,
    input  logic [1:0]            update_comb_a_men,
    input  logic [1:0]            update_comb_a_wen,
    input  logic [1:0][8:0]       update_comb_a_addr,
    input  logic [1:0][31:0]      update_comb_a_din,
    input  logic [1:0]            update_comb_b_men,
    input  logic [1:0]            update_comb_b_wen,
    input  logic [1:0][8:0]       update_comb_b_addr,
    input  logic [1:0][31:0]      update_comb_b_din,

    // DELAY PROFILE
    input  logic [3:0][1:0]       profile_cap_men,
    input  logic [3:0][1:0]       profile_cap_wen,
    input  logic [3:0][1:0][8:0]  profile_cap_addr,
    input  logic [3:0][1:0][63:0] profile_cap_din,
    input  logic [3:0][1:0][63:0] profile_cap_bm,

    // REGISTER FILE
    input  logic [1:0]            register_comb_b_men,
    input  logic [1:0]            register_comb_b_wen,
    input  logic [1:0][8:0]       register_comb_b_addr,
    input  logic [1:0][31:0]      register_comb_b_din,

    // READ DATA
    output logic [3:0][1:0][63:0] cap_rdata,
    output logic [1:0][31:0]      comb_a_rdata,
    output logic [1:0][31:0]      comb_b_rdata
);

    // MERGED REQUESTS
    // Idle requesters drive zeros, so a plain OR selects the active one.
    logic [3:0][1:0]       cap_men;
    logic [3:0][1:0]       cap_wen;
    logic [3:0][1:0][8:0]  cap_addr;
    logic [3:0][1:0][63:0] cap_din;
    logic [3:0][1:0][63:0] cap_bm;
    logic [1:0]            comb_a_men;
    logic [1:0]            comb_a_wen;
    logic [1:0][8:0]       comb_a_addr;
    logic [1:0][31:0]      comb_a_din;
    logic [1:0]            comb_b_men;
    logic [1:0]            comb_b_wen;
    logic [1:0][8:0]       comb_b_addr;
    logic [1:0][31:0]      comb_b_din;

    assign cap_men  = capture_cap_men | fft_cap_men | update_cap_men | profile_cap_men;
    assign cap_wen  = capture_cap_wen | fft_cap_wen | update_cap_wen | profile_cap_wen;
    assign cap_addr = capture_cap_addr | fft_cap_addr | update_cap_addr | profile_cap_addr;
    assign cap_din  = capture_cap_din | fft_cap_din | update_cap_din | profile_cap_din;
    assign cap_bm   = capture_cap_bm | fft_cap_bm | update_cap_bm | profile_cap_bm;

    assign comb_a_men  = fft_comb_a_men | update_comb_a_men;
    assign comb_a_wen  = fft_comb_a_wen | update_comb_a_wen;
    assign comb_a_addr = fft_comb_a_addr | update_comb_a_addr;
    assign comb_a_din  = fft_comb_a_din | update_comb_a_din;

    assign comb_b_men  = fft_comb_b_men | update_comb_b_men | register_comb_b_men;
    assign comb_b_wen  = fft_comb_b_wen | update_comb_b_wen | register_comb_b_wen;
    assign comb_b_addr = fft_comb_b_addr | update_comb_b_addr | register_comb_b_addr;
    assign comb_b_din  = fft_comb_b_din | update_comb_b_din | register_comb_b_din;

    // CAPTURE MEMORIES
    for (genvar l = 0; l < 4; l++) begin : g_cap
        for (genvar s = 0; s < 2; s++) begin : g_sym
            logic [63:0] dout;
            logic        read_issued;                  // macro read in the previous cycle
            logic        pin_clk;
            logic [63:0] pin_data;

            sram_1p_512x64 u_sram (
                .clk  (clk),
                .men  (cap_men[l][s]),
                .wen  (cap_wen[l][s]),
                .ren  (cap_men[l][s] & ~cap_wen[l][s]),
                .addr (cap_addr[l][s]),
                .din  (cap_din[l][s]),
                .bm   (cap_bm[l][s]),
                .dout (dout)
            );

            // Pin register
            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    read_issued <= 1'b0;
                end else begin
                    read_issued <= cap_men[l][s] & ~cap_wen[l][s];
                end
            end

            clock_gate u_pin_gate (
                .clk     (clk),
                .enable  (read_issued),
                .scan_en (scan_en),
                .gclk    (pin_clk)
            );

            always_ff @(posedge pin_clk) begin
                pin_data <= dout;
            end

            assign cap_rdata[l][s] = pin_data;
        end
    end

    // COMB MEMORIES
    for (genvar p = 0; p < 2; p++) begin : g_comb
        logic [31:0] a_dout;
        logic [31:0] b_dout;
        logic        a_read_issued;
        logic        b_read_issued;
        logic        a_pin_clk;
        logic        b_pin_clk;
        logic [31:0] a_pin_data;
        logic [31:0] b_pin_data;

        sram_2p_512x32 u_sram (
            .clk    (clk),
            .a_men  (comb_a_men[p]),
            .a_wen  (comb_a_wen[p]),
            .a_ren  (comb_a_men[p] & ~comb_a_wen[p]),
            .a_addr (comb_a_addr[p]),
            .a_din  (comb_a_din[p]),
            .a_bm   ({32{1'b1}}),
            .a_dout (a_dout),
            .b_men  (comb_b_men[p]),
            .b_wen  (comb_b_wen[p]),
            .b_ren  (comb_b_men[p] & ~comb_b_wen[p]),
            .b_addr (comb_b_addr[p]),
            .b_din  (comb_b_din[p]),
            .b_bm   ({32{1'b1}}),
            .b_dout (b_dout)
        );

        // Pin registers
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                a_read_issued <= 1'b0;
                b_read_issued <= 1'b0;
            end else begin
                a_read_issued <= comb_a_men[p] & ~comb_a_wen[p];
                b_read_issued <= comb_b_men[p] & ~comb_b_wen[p];
            end
        end

        clock_gate u_a_pin_gate (
            .clk     (clk),
            .enable  (a_read_issued),
            .scan_en (scan_en),
            .gclk    (a_pin_clk)
        );

        clock_gate u_b_pin_gate (
            .clk     (clk),
            .enable  (b_read_issued),
            .scan_en (scan_en),
            .gclk    (b_pin_clk)
        );

        always_ff @(posedge a_pin_clk) begin
            a_pin_data <= a_dout;
        end

        always_ff @(posedge b_pin_clk) begin
            b_pin_data <= b_dout;
        end

        assign comb_a_rdata[p] = a_pin_data;
        assign comb_b_rdata[p] = b_pin_data;
    end

    // ASSERTIONS
    // A requester drives a port when any bit of its bundle is set, so a stray address also counts.
    for (genvar l = 0; l < 4; l++) begin : g_cap_check
        for (genvar s = 0; s < 2; s++) begin : g_sym_check
            logic [3:0] drivers;

            assign drivers[0] = |{capture_cap_men[l][s], capture_cap_wen[l][s], capture_cap_addr[l][s], capture_cap_din[l][s], capture_cap_bm[l][s]};
            assign drivers[1] = |{fft_cap_men[l][s], fft_cap_wen[l][s], fft_cap_addr[l][s], fft_cap_din[l][s], fft_cap_bm[l][s]};
            assign drivers[2] = |{update_cap_men[l][s], update_cap_wen[l][s], update_cap_addr[l][s], update_cap_din[l][s], update_cap_bm[l][s]};
            assign drivers[3] = |{profile_cap_men[l][s], profile_cap_wen[l][s], profile_cap_addr[l][s], profile_cap_din[l][s], profile_cap_bm[l][s]};

            a_one_driver: assert property (@(posedge clk) disable iff (!rst_n) $onehot0(drivers))
                else $error("capture memory %0d/%0d driven by requesters %b", l, s, drivers);
        end
    end

    for (genvar p = 0; p < 2; p++) begin : g_comb_check
        logic [1:0] a_drivers;
        logic [2:0] b_drivers;

        assign a_drivers[0] = |{fft_comb_a_men[p], fft_comb_a_wen[p], fft_comb_a_addr[p], fft_comb_a_din[p]};
        assign a_drivers[1] = |{update_comb_a_men[p], update_comb_a_wen[p], update_comb_a_addr[p], update_comb_a_din[p]};
        assign b_drivers[0] = |{fft_comb_b_men[p], fft_comb_b_wen[p], fft_comb_b_addr[p], fft_comb_b_din[p]};
        assign b_drivers[1] = |{update_comb_b_men[p], update_comb_b_wen[p], update_comb_b_addr[p], update_comb_b_din[p]};
        assign b_drivers[2] = |{register_comb_b_men[p], register_comb_b_wen[p], register_comb_b_addr[p], register_comb_b_din[p]};

        a_one_driver: assert property (@(posedge clk) disable iff (!rst_n) $onehot0(a_drivers))
            else $error("comb memory %0d port A driven by requesters %b", p, a_drivers);

        b_one_driver: assert property (@(posedge clk) disable iff (!rst_n) $onehot0(b_drivers))
            else $error("comb memory %0d port B driven by requesters %b", p, b_drivers);
    end

endmodule
