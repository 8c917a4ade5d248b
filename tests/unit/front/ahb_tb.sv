// Unit testbench of the AHB-Lite front end, the register port bridge and the register file.
`timescale 1ns / 1ps

module ahb_tb;

    localparam real CORE_PERIOD = 8.51;
    localparam real HCLK_PERIOD = 20.0;

    // CLOCKS AND RESETS
    logic hclk = 1'b0;
    logic core_clk = 1'b0;
    logic hresetn = 1'b0;
    logic core_rst_n = 1'b0;
    logic test_mode = 1'b0;
    logic core_reset_out_n;
    real  hclk_phase;

    initial begin
        hclk_phase = 3.7;
        if ($value$plusargs("hclk_phase=%f", hclk_phase)) begin
        end
        #(hclk_phase);
        forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
    end

    always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

    reset_sync #(
        .ASYNC_ASSERT (1'b0)
    ) u_core_reset_sync (
        .clk       (core_clk),
        .rst_in_n  (core_rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_reset_out_n)
    );

    // AHB SIGNALS
    logic        hsel;
    logic [11:0] haddr;
    logic [1:0]  htrans;
    logic        hwrite;
    logic [2:0]  hsize;
    logic [31:0] hwdata;
    logic [31:0] hrdata;
    logic        hreadyout;
    logic        hresp;

    // DESIGN UNDER TEST
    logic        port_ready;
    logic        req_push;
    logic        req_write;
    logic [9:0]  req_addr;
    logic [31:0] req_wdata;
    logic        req_full;
    logic        req_last;
    logic        rsp_valid;
    logic        rsp_error;
    logic [31:0] rsp_rdata;
    logic        rsp_pop;
    logic        cmd_valid;
    logic        cmd_write;
    logic [9:0]  cmd_addr;
    logic [31:0] cmd_wdata;
    logic        reply_valid;
    logic        reply_error;
    logic [31:0] reply_rdata;

    logic [1:0]       comb_b_men;
    logic [1:0]       comb_b_wen;
    logic [1:0][8:0]  comb_b_addr;
    logic [1:0][31:0] comb_b_din;
    logic [1:0][31:0] comb_b_rdata;

    logic             enable;
    logic             clear;
    logic [2:0]       alpha;
    logic [8:0]       tones;
    logic [9:0]       tone_base;
    logic [11:0]      seq_start;
    logic [3:0]       sym0_l;
    logic [3:0]       sym1_l;
    logic [4:0]       slot_delta;
    logic [18:0]      win0;
    logic [18:0]      win1;
    logic [18:0]      frame_len;
    logic [4:0]       edge_shift;
    logic [7:0]       edge_window;
    logic [15:0]      freq_gain;
    logic [3:0][5:0]  lane_offset;

    logic             busy = 1'b0;
    logic             report_waiting = 1'b1;
    logic [3:0]       lane_present = 4'b1010;
    logic [3:0]       load_pending = 4'b0110;
    logic             freq_reload = 1'b1;
    logic [3:0]       lane_overflow = 4'b0001;
    logic [31:0]      occasions = 32'h1234_5678;
    logic [15:0]      last_timing = 16'h0abc;
    logic [23:0]      last_freq = 24'h12_3456;
    logic [7:0]       last_status = 8'h5a;
    logic [23:0]      freq = 24'h65_4321;
    logic [31:0]      cycles_last = 32'd47123;
    logic [3:0][31:0] capt_cycle = {32'd400, 32'd300, 32'd200, 32'd100};

    ahb_port u_ahb_port (
        .hclk       (hclk),
        .hresetn    (hresetn),
        .hsel       (hsel),
        .haddr      (haddr),
        .htrans     (htrans),
        .hwrite     (hwrite),
        .hsize      (hsize),
        .hwdata     (hwdata),
        .hready     (hreadyout),
        .hrdata     (hrdata),
        .hreadyout  (hreadyout),
        .hresp      (hresp),
        .port_ready (port_ready),
        .req_push   (req_push),
        .req_write  (req_write),
        .req_addr   (req_addr),
        .req_wdata  (req_wdata),
        .req_full   (req_full),
        .req_last   (req_last),
        .rsp_valid  (rsp_valid),
        .rsp_error  (rsp_error),
        .rsp_rdata  (rsp_rdata),
        .rsp_pop    (rsp_pop)
    );

    reg_bridge u_reg_bridge (
        .hclk           (hclk),
        .hresetn        (hresetn),
        .core_clk       (core_clk),
        .core_rst_n_pin (core_rst_n),
        .test_mode      (test_mode),
        .port_ready     (port_ready),
        .req_push       (req_push),
        .req_write      (req_write),
        .req_addr       (req_addr),
        .req_wdata      (req_wdata),
        .req_full       (req_full),
        .req_last       (req_last),
        .rsp_valid      (rsp_valid),
        .rsp_error      (rsp_error),
        .rsp_rdata      (rsp_rdata),
        .rsp_pop        (rsp_pop),
        .cmd_valid      (cmd_valid),
        .cmd_write      (cmd_write),
        .cmd_addr       (cmd_addr),
        .cmd_wdata      (cmd_wdata),
        .reply_valid    (reply_valid),
        .reply_error    (reply_error),
        .reply_rdata    (reply_rdata)
    );

    reg_file u_reg_file (
        .clk            (core_clk),
        .rst_n          (core_reset_out_n),
        .cmd_valid      (cmd_valid),
        .cmd_write      (cmd_write),
        .cmd_addr       (cmd_addr),
        .cmd_wdata      (cmd_wdata),
        .reply_valid    (reply_valid),
        .reply_error    (reply_error),
        .reply_rdata    (reply_rdata),
        .comb_b_men     (comb_b_men),
        .comb_b_wen     (comb_b_wen),
        .comb_b_addr    (comb_b_addr),
        .comb_b_din     (comb_b_din),
        .comb_b_rdata   (comb_b_rdata),
        .enable         (enable),
        .clear          (clear),
        .alpha          (alpha),
        .tones          (tones),
        .tone_base      (tone_base),
        .seq_start      (seq_start),
        .sym0_l         (sym0_l),
        .sym1_l         (sym1_l),
        .slot_delta     (slot_delta),
        .win0           (win0),
        .win1           (win1),
        .frame_len      (frame_len),
        .edge_shift     (edge_shift),
        .edge_window    (edge_window),
        .freq_gain      (freq_gain),
        .lane_offset    (lane_offset),
        .busy           (busy),
        .report_waiting (report_waiting),
        .lane_present   (lane_present),
        .load_pending   (load_pending),
        .freq_reload    (freq_reload),
        .lane_overflow  (lane_overflow),
        .occasions      (occasions),
        .last_timing    (last_timing),
        .last_freq      (last_freq),
        .last_status    (last_status),
        .freq           (freq),
        .cycles_last    (cycles_last),
        .capt_cycle     (capt_cycle)
    );

    // RESULT COUNTERS
    int passed = 0;
    int failed = 0;

    task automatic check(bit condition, string item);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL %s", item);
        end
    endtask

    // COMB MEMORY STUB
    // Port B read data appears two cycles after the request, as from the pin registers.
    function automatic logic [31:0] comb_word(int macro, logic [8:0] address);
        return {7'(macro), address, 16'hc0de ^ {7'd0, address}};
    endfunction

    logic [1:0][31:0] comb_stage;
    int               comb_reads = 0;

    always_ff @(posedge core_clk) begin
        for (int macro = 0; macro < 2; macro++) begin
            if (comb_b_men[macro]) begin
                comb_stage[macro] <= comb_word(macro, comb_b_addr[macro]);
                comb_reads++;
            end
            if (!comb_b_men[macro] && (comb_b_addr[macro] != 0 || comb_b_wen[macro] || comb_b_din[macro] != 0)) begin
                failed++;
                $display("FAIL comb bundle %0d not zero while idle", macro);
            end
            if (comb_b_wen[macro]) begin
                failed++;
                $display("FAIL comb bundle %0d writes", macro);
            end
        end
        comb_b_rdata <= comb_stage;
    end

    // FIFO FULL MONITOR
    always @(posedge hclk) begin
        if (req_push && req_full) begin
            failed++;
            $display("FAIL push into a full request FIFO");
        end
    end

    // CLEAR PULSE MONITOR
    int clear_cycles = 0;

    always @(posedge core_clk) begin
        if (clear) begin
            clear_cycles++;
        end
    end

    // AHB MASTER
    typedef struct {
        bit          write;
        logic [11:0] addr;
        logic [2:0]  size;
        logic [31:0] wdata;
    } transfer_t;

    typedef struct {
        bit          error;
        logic [31:0] rdata;
        int          waits;
        bit          aborted;
    } result_t;

    transfer_t queue [$];
    result_t   results [$];
    transfer_t address_phase;
    bit        address_valid = 1'b0;
    transfer_t data_phase;
    bit        data_valid = 1'b0;
    int        data_waits;
    bit        master_run = 1'b1;

    initial begin
        hsel   = 1'b0;
        htrans = 2'b00;
        haddr  = '0;
        hwrite = 1'b0;
        hsize  = 3'b010;
        hwdata = '0;
    end

    // The bus fabric sees the transfers cut by its own reset, so they are recorded as aborted.
    always @(posedge hclk) begin
        if (!hresetn) begin
            if (data_valid) begin
                results.push_back('{error: 1'b1, rdata: '0, waits: data_waits, aborted: 1'b1});
            end
            if (address_valid) begin
                results.push_back('{error: 1'b1, rdata: '0, waits: 0, aborted: 1'b1});
            end
            data_valid    = 1'b0;
            address_valid = 1'b0;
            hsel   <= 1'b0;
            htrans <= 2'b00;
        end else if (hreadyout) begin
            if (data_valid) begin
                results.push_back('{error: hresp, rdata: hrdata, waits: data_waits, aborted: 1'b0});
            end
            data_valid = address_valid;
            data_phase = address_phase;
            data_waits = 0;
            hwdata <= data_phase.wdata;
            if (queue.size() > 0 && master_run) begin
                address_phase = queue.pop_front();
                address_valid = 1'b1;
                hsel   <= 1'b1;
                htrans <= 2'b10;
                haddr  <= address_phase.addr;
                hwrite <= address_phase.write;
                hsize  <= address_phase.size;
            end else begin
                address_valid = 1'b0;
                hsel   <= 1'b0;
                htrans <= 2'b00;
            end
        end else begin
            data_waits++;
        end
    end

    // ERROR SHAPE MONITOR
    logic last_hresp = 1'b0;
    logic last_hreadyout = 1'b1;
    int   shape_errors = 0;

    always @(posedge hclk) begin
        if (hresetn) begin
            if (hresp && hreadyout && !(last_hresp && !last_hreadyout)) shape_errors++;
            if (last_hresp && !last_hreadyout && !(hresp && hreadyout)) shape_errors++;
        end
        last_hresp     = hresp;
        last_hreadyout = hreadyout;
    end

    task automatic issue(bit write, logic [11:0] addr, logic [31:0] wdata = '0, logic [2:0] size = 3'b010);
        queue.push_back('{write: write, addr: addr, size: size, wdata: wdata});
    endtask

    // The first address phase goes out together with the reset release, so the slave sees it at the first edge.
    task automatic start_first_transfer();
        address_phase = queue.pop_front();
        address_valid = 1'b1;
        hsel          = 1'b1;
        htrans        = 2'b10;
        haddr         = address_phase.addr;
        hwrite        = address_phase.write;
        hsize         = address_phase.size;
    endtask

    task automatic wait_results(int count);
        int cycles;
        cycles = 0;
        while (results.size() < count && cycles < 20000) begin
            @(posedge hclk);
            cycles++;
        end
        if (results.size() < count) begin
            failed++;
            $display("FAIL transfers did not complete (%0d of %0d)", results.size(), count);
            while (results.size() < count) begin
                results.push_back('{error: 1'b1, rdata: '0, waits: -1, aborted: 1'b1});
            end
        end
    endtask

    task automatic write_word(logic [11:0] addr, logic [31:0] data, output result_t result);
        results.delete();
        issue(1'b1, addr, data);
        wait_results(1);
        result = results.pop_front();
    endtask

    task automatic read_word(logic [11:0] addr, output result_t result);
        results.delete();
        issue(1'b0, addr);
        wait_results(1);
        result = results.pop_front();
    endtask

    task automatic expect_read(logic [11:0] addr, logic [31:0] value, string item);
        result_t result;
        read_word(addr, result);
        check(!result.error && result.rdata == value,
              $sformatf("%s: read %03x gives %08x (error %0b), expected %08x", item, addr, result.rdata,
                        result.error, value));
    endtask

    // REGISTER MODEL
    localparam int RW_COUNT = 13;
    logic [11:0] rw_addr [RW_COUNT] = '{12'h004, 12'h00c, 12'h010, 12'h014, 12'h018, 12'h01c, 12'h020, 12'h024,
                                        12'h028, 12'h02c, 12'h030, 12'h034, 12'h070};
    logic [31:0] rw_mask [RW_COUNT] = '{32'h0000_0001, 32'h0000_0007, 32'h0000_01ff, 32'h0000_03ff,
                                        32'h0000_0fff, 32'h0000_1fff, 32'h0007_ffff, 32'h0007_ffff,
                                        32'h0007_ffff, 32'h0000_ff1f, 32'h0000_ffff, 32'h3f3f_3f3f,
                                        32'h0000_03ff};
    logic [31:0] rw_reset [RW_COUNT] = '{32'd0, 32'd4, 32'd256, 32'd0, 32'd0, 32'h84, 32'd0, 32'd1100,
                                         32'd307200, 32'h2003, 32'd0, 32'd0, 32'd0};
    logic [31:0] model [RW_COUNT];

    task automatic model_reset();
        for (int i = 0; i < RW_COUNT; i++) begin
            model[i] = rw_reset[i];
        end
    endtask

    task automatic check_all(string item);
        for (int i = 0; i < RW_COUNT; i++) begin
            expect_read(rw_addr[i], model[i], item);
        end
    endtask

    function automatic int rw_index(logic [11:0] addr);
        for (int i = 0; i < RW_COUNT; i++) begin
            if (rw_addr[i] == addr) return i;
        end
        return -1;
    endfunction

    // RANDOM NUMBERS
    int unsigned random_state;

    function automatic int random_range(int low, int high);
        random_state = random_state * 32'd1664525 + 32'd1013904223;
        return low + int'((random_state >> 8) % (high - low + 1));
    endfunction

    function automatic logic [31:0] random_word();
        logic [31:0] value;
        value[15:0]  = 16'(random_range(0, 65535));
        value[31:16] = 16'(random_range(0, 65535));
        return value;
    endfunction

    // RESET HELPERS
    task automatic release_hresetn_on_edge();
        @(posedge hclk);
        #(1.0);
        hresetn = 1'b1;
    endtask

    task automatic pulse_hresetn(int cycles);
        @(posedge hclk);
        #(1.0);
        hresetn = 1'b0;
        repeat (cycles) @(posedge hclk);
        #(1.0);
        hresetn = 1'b1;
    endtask

    task automatic pulse_core_reset(real length_ns);
        core_rst_n = 1'b0;
        #(length_ns);
        core_rst_n = 1'b1;
    endtask

    task automatic wait_port_ready();
        int cycles;
        cycles = 0;
        while (!port_ready && cycles < 100) begin
            @(posedge hclk);
            cycles++;
        end
        repeat (8) @(posedge core_clk);
    endtask

    // TESTS
    int seed;

    initial begin
        result_t result;
        int      read_waits;

        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        random_state = seed;
        model_reset();

        // POWER-ON RESET
        #(50.0);
        core_rst_n = 1'b1;
        #(30.0);
        release_hresetn_on_edge();
        wait_port_ready();

        // RESET VALUES AND READ-ONLY REGISTERS
        expect_read(12'h000, 32'h4654_5231, "ID");
        check_all("reset value");
        expect_read(12'h008, {17'd0, 4'b0001, 1'b1, 4'b0110, 4'b1010, 1'b1, 1'b0}, "STATUS fields");
        expect_read(12'h040, occasions, "OCCASIONS");
        expect_read(12'h044, {16'd0, last_timing}, "LAST_TIMING");
        expect_read(12'h048, {8'd0, last_freq}, "LAST_FREQ");
        expect_read(12'h04c, {24'd0, last_status}, "LAST_STATUS");
        expect_read(12'h050, {8'd0, freq}, "FREQ");
        expect_read(12'h054, cycles_last, "CYCLES_LAST");
        for (int lane = 0; lane < 4; lane++) begin
            expect_read(12'(12'h060 + 4 * lane), capt_cycle[lane], "CAPT_CYCLE");
        end
        write_word(12'h000, 32'hffff_ffff, result);
        check(!result.error, "write to ID is OKAY");
        write_word(12'h040, 32'h0, result);
        check(!result.error, "write to OCCASIONS is OKAY");
        expect_read(12'h000, 32'h4654_5231, "ID after write");

        // POSTED WRITES
        results.delete();
        for (int i = 1; i < 5; i++) begin
            logic [31:0] value;
            value    = random_word();
            model[i] = value & rw_mask[i];
            issue(1'b1, rw_addr[i], value);
        end
        wait_results(4);
        begin
            int waits;
            waits = 0;
            foreach (results[i]) begin
                waits += results[i].waits;
            end
            check(waits == 0, $sformatf("four posted writes after idle take no wait state (%0d)", waits));
        end
        repeat (20) @(posedge hclk);
        results.delete();
        for (int round = 0; round < 3; round++) begin
            for (int i = 0; i < RW_COUNT; i++) begin
                logic [31:0] value;
                if (i == 0) continue;
                value    = random_word();
                model[i] = value & rw_mask[i];
                issue(1'b1, rw_addr[i], value);
            end
        end
        wait_results(3 * (RW_COUNT - 1));
        begin
            int errors;
            int waits;
            errors = 0;
            waits  = 0;
            foreach (results[i]) begin
                if (results[i].error) errors++;
                waits += results[i].waits;
            end
            check(errors == 0, "back-to-back posted writes are OKAY");
            $display("FIGURE stream_write_wait_states %0d for %0d writes", waits, 3 * (RW_COUNT - 1));
        end
        check_all("posted write");
        check(alpha == model[1][2:0] && tones == model[2][8:0] && frame_len == model[8][18:0]
              && lane_offset[3] == model[11][29:24] && edge_window == model[9][15:8],
              "configuration outputs follow the registers");

        // READ WAIT STATES
        read_word(12'h00c, result);
        read_waits = result.waits;
        $display("FIGURE read_wait_states %0d", read_waits);
        check(read_waits > 0 && read_waits < 12, "a read inserts wait states until the response returns");

        // CLEAR PULSE
        clear_cycles = 0;
        write_word(12'h004, 32'h3, result);
        model[0] = 32'h1;
        repeat (20) @(posedge core_clk);
        check(clear_cycles == 1, $sformatf("CTRL.clear pulses for one cycle (%0d)", clear_cycles));
        check(enable, "CTRL.enable set");
        expect_read(12'h004, 32'h1, "CTRL reads clear as 0");

        // ERROR RESPONSES
        shape_errors = 0;
        results.delete();
        issue(1'b1, 12'h00c, 32'h7, 3'b000);
        issue(1'b1, 12'h00c, 32'h7, 3'b001);
        issue(1'b0, 12'h00c, 32'h0, 3'b000);
        issue(1'b0, 12'h00c, 32'h0, 3'b001);
        issue(1'b1, 12'h00d, 32'h7);
        issue(1'b0, 12'h00e, 32'h0);
        issue(1'b1, 12'h038, 32'h7);
        issue(1'b0, 12'h03c, 32'h0);
        issue(1'b0, 12'h058, 32'h0);
        issue(1'b0, 12'h078, 32'h0);
        issue(1'b1, 12'hffc, 32'h7);
        issue(1'b0, 12'h00c, 32'h0);
        wait_results(12);
        for (int i = 0; i < 11; i++) begin
            check(results[i].error && results[i].waits == 1, $sformatf("bad transfer %0d gets a two-cycle ERROR", i));
        end
        check(!results[11].error && results[11].rdata == model[1], "transfer after the errors is served");
        check(shape_errors == 0, $sformatf("ERROR responses have the two-cycle shape (%0d)", shape_errors));

        // COMB READBACK
        write_word(12'h070, 32'h0000_0305, result);
        model[12] = 32'h305;
        expect_read(12'h074, comb_word(1, 9'h105), "COMB_DATA lane 3 tone 5");
        write_word(12'h070, 32'h0000_00ff, result);
        model[12] = 32'hff;
        expect_read(12'h074, comb_word(0, 9'h0ff), "COMB_DATA lane 0 tone 255");
        busy = 1'b1;
        comb_reads = 0;
        read_word(12'h074, result);
        check(result.error, "COMB_DATA during an occasion gets ERROR");
        check(comb_reads == 0, "COMB_DATA during an occasion does not touch the comb memory");
        expect_read(12'h008, {17'd0, 4'b0001, 1'b1, 4'b0110, 4'b1010, 1'b1, 1'b1}, "STATUS busy");
        busy = 1'b0;

        // FIRST CYCLES AFTER HRESETN
        @(posedge hclk);
        #(1.0);
        hresetn = 1'b0;
        repeat (4) @(posedge hclk);
        results.delete();
        issue(1'b1, 12'h00c, 32'h5);
        issue(1'b1, 12'h010, 32'h77);
        model[1] = 32'h5;
        model[2] = 32'h77;
        #(1.0);
        hresetn = 1'b1;
        start_first_transfer();
        wait_results(2);
        check(!results[0].error && !results[1].error, "writes in the two cycles after hresetn are OKAY");
        expect_read(12'h00c, 32'h5, "first write after hresetn");
        expect_read(12'h010, 32'h77, "second write after hresetn");
        check_all("register file kept over hresetn");

        // HRESETN ALONE IN MID-TRAFFIC
        // The reset edge moves across core-cycle phases around the pops of a stream of writes and reads.
        for (int trial = 0; trial < 40; trial++) begin
            logic [31:0] old_model [RW_COUNT];
            logic [31:0] new_value [RW_COUNT];
            bit          written [RW_COUNT];
            int          bad;
            old_model = model;
            for (int i = 0; i < RW_COUNT; i++) begin
                written[i] = 1'b0;
            end
            results.delete();
            for (int k = 0; k < 8; k++) begin
                int i;
                i = random_range(1, RW_COUNT - 1);
                if (random_range(0, 2) == 0) begin
                    issue(1'b0, rw_addr[i]);
                end else if (!written[i]) begin
                    new_value[i] = random_word();
                    written[i]   = 1'b1;
                    issue(1'b1, rw_addr[i], new_value[i]);
                end
            end
            #(random_range(0, 400) + random_range(0, 999) / 100.0);
            hresetn = 1'b0;
            queue.delete();
            repeat (4) @(posedge hclk);
            #(1.0);
            hresetn = 1'b1;
            repeat (2) @(posedge hclk);
            bad = 0;
            for (int i = 1; i < RW_COUNT; i++) begin
                read_word(rw_addr[i], result);
                if (result.error) begin
                    bad++;
                end else if (written[i] && result.rdata == (new_value[i] & rw_mask[i])) begin
                    model[i] = result.rdata;
                end else if (result.rdata == old_model[i]) begin
                    model[i] = result.rdata;
                end else begin
                    $display("trial %0d register %03x reads %08x, old %08x", trial, rw_addr[i], result.rdata,
                             old_model[i]);
                    bad++;
                end
            end
            check(bad == 0, $sformatf("hresetn trial %0d leaves every register old or new", trial));
        end
        check_all("after the hresetn trials");

        // CORE RESET ALONE WHILE THE PORT IS USED
        for (int trial = 0; trial < 12; trial++) begin
            int      first_ok;
            int      errors_after;
            results.delete();
            for (int k = 0; k < 40; k++) begin
                if (k % 3 == 0) begin
                    issue(1'b1, 12'h018, 32'(k));
                end else begin
                    issue(1'b0, 12'h00c);
                end
            end
            #(random_range(50, 600) + random_range(0, 999) / 100.0);
            pulse_core_reset(100.0);
            wait_results(40);
            model_reset();
            first_ok     = -1;
            errors_after = 0;
            foreach (results[i]) begin
                if (!results[i].error && first_ok < 0 && i > 0 && results[i - 1].error) begin
                    first_ok = i;
                end
                if (first_ok >= 0 && results[i].error) begin
                    errors_after++;
                end
            end
            check(first_ok > 0, $sformatf("core reset trial %0d answers ERROR while the port is in reset", trial));
            check(errors_after == 0, $sformatf("core reset trial %0d serves every transfer after the port returns",
                                               trial));
            begin
                int wrong;
                wrong = 0;
                for (int i = first_ok; i >= 0 && i < results.size(); i++) begin
                    if (i % 3 != 0 && results[i].rdata != 32'h4) begin
                        wrong++;
                    end
                end
                check(wrong == 0, $sformatf("core reset trial %0d reads after the port returns give reset values",
                                            trial));
            end
            model[4] = 32'd39;
            check_all($sformatf("core reset trial %0d", trial));
            write_word(12'h00c, 32'h6, result);
            model[1] = 32'h6;
        end

        // ACCESS IN THE FIRST CYCLE AFTER THE PORT RETURNS
        pulse_core_reset(100.0);
        model_reset();
        results.delete();
        for (int k = 0; k < 12; k++) begin
            issue(1'b0, 12'h00c);
        end
        wait_results(12);
        begin
            int first_ok;
            first_ok = -1;
            foreach (results[i]) begin
                if (!results[i].error && first_ok < 0) first_ok = i;
            end
            check(first_ok >= 0 && results[first_ok].rdata == 32'h4,
                  "first read after the port leaves reset returns the reset value");
        end

        // BOTH RESETS TOGETHER
        results.delete();
        for (int k = 0; k < 10; k++) begin
            issue(1'b1, 12'h010, 32'(k + 1));
        end
        #(random_range(20, 200));
        hresetn    = 1'b0;
        core_rst_n = 1'b0;
        queue.delete();
        #(100.0);
        core_rst_n = 1'b1;
        release_hresetn_on_edge();
        wait_port_ready();
        model_reset();
        check_all("both resets");

        check(shape_errors == 0, "every ERROR response had the two-cycle shape");

        $display("%0d passed, %0d failed", passed, failed);
        if (failed == 0) begin
            $display("UNIT PASS ahb_tb");
        end else begin
            $display("UNIT FAIL ahb_tb");
        end
        $finish;
    end

    initial begin
        #(20_000_000.0);
        $display("FAIL watchdog");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
