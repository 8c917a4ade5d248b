// Smoke test of the whole block from register setup through two reports.
`timescale 1ns / 1ps

module tb_top_smoke;

    parameter int BUTTERFLIES = 1;

    localparam real CORE_PERIOD = 8.51;
    localparam real HCLK_PERIOD = 20.0;
    localparam real RX_PERIOD   = 32.552;
    localparam int  FRAME_LEN   = 2800;
    localparam int  WIN0        = 200;
    localparam int  WIN1        = 1400;
    localparam int  ZONE_START  = 2500;
    localparam int  TONE_BIN    = 9;
    localparam int  AMPLITUDE   = 1000;
    localparam int  CYCLE_LIMIT = 60000;
    localparam int  OCCASIONS   = 2;
    localparam int  FREQ_GAIN   = 32'h0800;
    localparam int  COMB_TONES [6] = '{0, 1, 2, 3, 100, 255};

    // DUT PINS
    logic        core_clk = 1'b0;
    logic        core_rst_n = 1'b0;
    logic        hclk = 1'b0;
    logic        hresetn = 1'b0;
    logic [3:0]  rx_clk = 4'd0;
    logic [3:0][11:0] lane_iq = '0;
    logic [3:0]  lane_strobe = 4'd0;
    logic        hsel = 1'b0;
    logic [11:0] haddr = 12'd0;
    logic [1:0]  htrans = 2'd0;
    logic        hwrite = 1'b0;
    logic [2:0]  hsize = 3'd2;
    logic [31:0] hwdata = 32'd0;
    logic [31:0] hrdata;
    logic        hreadyout;
    logic        hresp;
    logic        ssb_valid = 1'b0;
    logic        ssb_ready;
    logic        rpt_valid;
    logic        rpt_ready = 1'b0;
    logic [15:0] rpt_timing;
    logic [23:0] rpt_freq;
    logic [7:0]  rpt_status;
    logic [7:0]  scan_out;

    grenadine_ftr #(
        .BUTTERFLIES (BUTTERFLIES)
    ) dut (
        .rx_clk0        (rx_clk[0]),
        .lane0_iq       (lane_iq[0]),
        .lane0_strobe   (lane_strobe[0]),
        .rx_clk1        (rx_clk[1]),
        .lane1_iq       (lane_iq[1]),
        .lane1_strobe   (lane_strobe[1]),
        .rx_clk2        (rx_clk[2]),
        .lane2_iq       (lane_iq[2]),
        .lane2_strobe   (lane_strobe[2]),
        .rx_clk3        (rx_clk[3]),
        .lane3_iq       (lane_iq[3]),
        .lane3_strobe   (lane_strobe[3]),
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .test_mode      (1'b0),
        .scan_en        (1'b0),
        .scan_in        (8'd0),
        .scan_out       (scan_out),
        .hclk           (hclk),
        .hresetn        (hresetn),
        .hsel           (hsel),
        .haddr          (haddr),
        .htrans         (htrans),
        .hwrite         (hwrite),
        .hsize          (hsize),
        .hwdata         (hwdata),
        .hready         (hreadyout),
        .hrdata         (hrdata),
        .hreadyout      (hreadyout),
        .hresp          (hresp),
        .ssb_valid      (ssb_valid),
        .ssb_ready      (ssb_ready),
        .ssb_cell_id    (10'd321),
        .ssb_slot       (5'd3),
        .ssb_slot_start (19'd0),
        .ssb_freq       (16'h0040),
        .rpt_valid      (rpt_valid),
        .rpt_ready      (rpt_ready),
        .rpt_timing     (rpt_timing),
        .rpt_freq       (rpt_freq),
        .rpt_status     (rpt_status)
    );

    // CLOCKS
    always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
    always #(HCLK_PERIOD / 2.0) hclk = ~hclk;

    // CORE CYCLE COUNT
    int unsigned core_cycles = 0;
    always @(posedge core_clk) core_cycles <= core_cycles + 1;

    // LANE STREAMS
    // Every lane plays the same frames from its own clock phase. The tone sits one bin above comb tone 2
    // because the occasion frequency of 0x004000 shifts it down by exactly one bin.
    int frame_position [4];
    int window_end_cycle [4] = '{0, 0, 0, 0};
    bit handoff_taken = 1'b0;
    int failures = 0;

    function automatic logic [11:0] tone_value(input int n, input bit quadrature);
        real angle;
        angle = 2.0 * 3.14159265358979 * TONE_BIN * n / 1024.0;
        if (quadrature) begin
            return 12'($rtoi(AMPLITUDE * $sin(angle)));
        end
        return 12'($rtoi(AMPLITUDE * $cos(angle)));
    endfunction

    for (genvar l = 0; l < 4; l++) begin : g_stream
        initial begin
            int position;
            #(1.3 + 7.1 * l);
            position = 0;
            forever begin
                frame_position[l] = position;
                lane_iq[l]     = tone_value(position, 1'b0);
                lane_strobe[l] = position == 0;
                #(RX_PERIOD / 4.0);
                rx_clk[l] = 1'b1;
                #(RX_PERIOD / 4.0);
                lane_iq[l] = tone_value(position, 1'b1);
                #(RX_PERIOD / 4.0);
                rx_clk[l] = 1'b0;
                #(RX_PERIOD / 4.0);
                if (handoff_taken && window_end_cycle[l] == 0 && position == WIN1 + 1023) begin
                    window_end_cycle[l] = core_cycles;
                end
                position = (position + 1) % FRAME_LEN;
            end
        end
    end

    // AHB MASTER
    task automatic hclk_step(output logic was_ready);
        was_ready = hreadyout;
        @(posedge hclk);
        #1;
    endtask

    task automatic ahb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error);
        logic ready;
        hsel   = 1'b1;
        htrans = 2'b10;
        haddr  = address;
        hwrite = write;
        hsize  = 3'd2;
        do hclk_step(ready); while (!ready);
        hsel   = 1'b0;
        htrans = 2'b00;
        hwdata = write ? wdata : 32'd0;
        do begin
            rdata = hrdata;
            error = hresp;
            hclk_step(ready);
        end while (!ready);
    endtask

    task automatic ahb_write(input logic [11:0] address, input logic [31:0] wdata);
        logic [31:0] unused_data;
        logic        error;
        ahb_access(1'b1, address, wdata, unused_data, error);
        if (error) begin
            $display("SMOKE FAIL write 0x%03h got ERROR", address);
            failures++;
        end
    endtask

    task automatic ahb_read(input logic [11:0] address, output logic [31:0] rdata);
        logic error;
        ahb_access(1'b0, address, 32'd0, rdata, error);
        if (error) begin
            $display("SMOKE FAIL read 0x%03h got ERROR", address);
            failures++;
        end
    endtask

    // ONE OCCASION
    // Every report and a spread of comb words are printed for check_smoke.py, which compares them with the model.
    task automatic run_occasion(input int number);
        logic [31:0] value;
        logic [31:0] cycles_last;
        int handoff_cycle;
        int report_cycle;
        int last_sample_cycle;

        wait (ssb_ready && frame_position[0] == ZONE_START);
        @(posedge core_clk);
        #1;
        ssb_valid = 1'b1;
        do @(posedge core_clk); while (!ssb_ready);
        handoff_cycle = core_cycles;
        window_end_cycle = '{0, 0, 0, 0};
        handoff_taken = 1'b1;
        #1;
        ssb_valid = 1'b0;
        $display("SMOKE handoff %0d at core cycle %0d", number, handoff_cycle);

        fork
            wait (rpt_valid);
            begin
                #(CORE_PERIOD * 200000.0);
                $display("SMOKE FAIL no report within 200000 core cycles");
                $finish;
            end
        join_any
        disable fork;
        report_cycle = core_cycles;
        handoff_taken = 1'b0;
        last_sample_cycle = 0;
        for (int l = 0; l < 4; l++) begin
            if (window_end_cycle[l] > last_sample_cycle) begin
                last_sample_cycle = window_end_cycle[l];
            end
        end
        $display("SMOKE REPORT %0d %04h %06h %02h", number, rpt_timing, rpt_freq, rpt_status);
        $display("SMOKE cycles from the last window sample at the pins to the report: %0d", report_cycle - last_sample_cycle);
        @(posedge core_clk);
        #1;
        rpt_ready = 1'b1;
        @(posedge core_clk);
        #1;
        rpt_ready = 1'b0;

        ahb_read(12'h054, cycles_last);
        $display("SMOKE CYCLES_LAST %0d", cycles_last);
        if (cycles_last == 0 || cycles_last > CYCLE_LIMIT) begin
            $display("SMOKE FAIL CYCLES_LAST %0d outside 1..%0d", cycles_last, CYCLE_LIMIT);
            failures++;
        end
        ahb_read(12'h040, value);
        if (value != 32'(number + 1)) begin
            $display("SMOKE FAIL OCCASIONS %0d", value);
            failures++;
        end
        for (int l = 0; l < 4; l++) begin
            ahb_read(12'h060 + 12'(4 * l), value);
            $display("SMOKE CAPT_CYCLE%0d %0d", l, value);
        end
        ahb_read(12'h050, value);
        $display("SMOKE FREQ %06h", value);
        ahb_read(12'h008, value);
        $display("SMOKE STATUS %08h", value);

        // Comb words
        for (int l = 0; l < 4; l++) begin
            foreach (COMB_TONES[i]) begin
                ahb_write(12'h070, {22'd0, 2'(l), 8'(COMB_TONES[i])});
                ahb_read(12'h074, value);
                $display("SMOKE COMB %0d %0d %0d %08h", number, l, COMB_TONES[i], value);
            end
        end
    endtask

    // SEQUENCE
    initial begin
        logic [31:0] value;

        #100;
        @(posedge hclk);
        #1;
        hresetn = 1'b1;
        core_rst_n = 1'b1;
        repeat (8) @(posedge hclk);
        #1;

        ahb_read(12'h000, value);
        $display("SMOKE ID %08h", value);
        if (value != 32'h4654_5231) begin
            $display("SMOKE FAIL ID");
            failures++;
        end

        // Register setup
        ahb_write(12'h028, FRAME_LEN);
        ahb_write(12'h020, WIN0);
        ahb_write(12'h024, WIN1);
        ahb_write(12'h010, 32'd256);
        ahb_write(12'h00c, 32'd4);
        ahb_write(12'h030, FREQ_GAIN);
        ahb_write(12'h004, 32'd1);

        do begin
            ahb_read(12'h008, value);
        end while (value[5:2] != 4'hf);
        $display("SMOKE lanes present, STATUS %08h", value);

        for (int n = 0; n < OCCASIONS; n++) begin
            run_occasion(n);
        end

        if (failures == 0) begin
            $display("SMOKE RUN DONE");
        end else begin
            $display("SMOKE FAIL %0d checks", failures);
        end
        $finish;
    end

endmodule
