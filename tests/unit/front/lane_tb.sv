// Unit testbench of the four lane receivers, aligners, derotators and the capture control.
`timescale 1ns / 1ps

module lane_tb;

    localparam real CORE_PERIOD = 8.51;
    localparam real LANE_PERIOD = 32.552;
    localparam int  FRAME       = 3000;

    // CLOCKS AND RESETS
    logic core_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic core_reset_out_n;
    logic test_mode = 1'b0;
    logic scan_en = 1'b0;

    always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

    reset_sync #(
        .ASYNC_ASSERT (1'b0)
    ) u_core_reset_sync (
        .clk       (core_clk),
        .rst_in_n  (core_rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_reset_out_n)
    );

    logic [31:0] cycle_count;

    always_ff @(posedge core_clk or negedge core_reset_out_n) begin
        if (!core_reset_out_n) begin
            cycle_count <= 32'd0;
        end else begin
            cycle_count <= cycle_count + 32'd1;
        end
    end

    // LANE STIMULUS
    logic [3:0]        rx_clk = '0;
    logic [3:0][11:0]  lane_iq;
    logic [3:0]        lane_strobe;
    logic [3:0]        lane_running = '0;
    logic [3:0]        strobe_enabled = '1;
    int                tick [4];          // index of the sample now on the pins
    realtime           tick_time [4][int];
    bit                strobe_sent [4][int];
    int                skew [4];
    real               lane_phase [4];

    function automatic logic [11:0] sample_i(int lane, int n);
        return 12'((n + 1000 * lane) & 12'hfff);
    endfunction

    function automatic logic [11:0] sample_q(int lane, int n);
        logic [31:0] h;
        h = n * 32'h9e37_79b1 + lane * 32'h7f4a_7c15;
        h = h ^ (h >> 15);
        h = h * 32'h2c1b_3c6d;
        return h[27:16];
    endfunction

    // Transmitted sample n reaches lane L at its clock tick n + skew[L], with the strobe on frame starts.
    for (genvar lane = 0; lane < 4; lane++) begin : g_source
        initial begin
            lane_iq[lane]     = '0;
            lane_strobe[lane] = 1'b0;
            tick[lane]        = 0;
            forever begin
                wait (lane_running[lane]);
                begin
                    int n;
                    n = tick[lane] - skew[lane];
                    lane_iq[lane]     = sample_i(lane, n);
                    lane_strobe[lane] = strobe_enabled[lane] && n >= 0 && (n % FRAME) == 0;
                    strobe_sent[lane][n] = lane_strobe[lane];
                    #(LANE_PERIOD / 4.0);
                    rx_clk[lane] = 1'b1;
                    tick_time[lane][n] = $realtime;
                    #(LANE_PERIOD / 4.0);
                    lane_iq[lane] = sample_q(lane, n);
                    #(LANE_PERIOD / 4.0);
                    rx_clk[lane] = 1'b0;
                    #(LANE_PERIOD / 4.0);
                    tick[lane] = tick[lane] + 1;
                end
            end
        end
    end

    // DESIGN UNDER TEST
    logic [3:0]             lane_hold;
    logic [3:0]             lane_rst_n;
    logic [3:0][3:0]        rd_gray;
    logic [3:0][3:0]        wr_gray;
    logic [3:0][7:0][24:0]  entries;
    logic [3:0]             rx_overflow;
    logic [3:0][5:0]        lane_offset;
    logic [18:0]            frame_len;
    logic [3:0]             sample_valid;
    logic [3:0]             sample_strobe;
    logic [3:0][19:0]       sample_index;
    logic [3:0][11:0]       sample_re;
    logic [3:0][11:0]       sample_im;
    logic [3:0]             present;
    logic [3:0]             overflow;
    logic [3:0][1:0]        window_write;
    logic [3:0][1:0]        window_first;
    logic [3:0][1:0]        derot_write;
    logic [3:0][15:0]       derot_re;
    logic [3:0][15:0]       derot_im;
    logic [23:0]            freq;
    logic [23:0]            phase0;
    logic [23:0]            phase1;
    logic                   arm;
    logic [19:0]            start0;
    logic [19:0]            start1;
    logic [3:0][1:0]        cap_men;
    logic [3:0][1:0]        cap_wen;
    logic [3:0][1:0][8:0]   cap_addr;
    logic [3:0][1:0][63:0]  cap_din;
    logic [3:0][1:0][63:0]  cap_bm;
    logic                   armed;
    logic                   done;
    logic [3:0]             left_out;
    logic                   capture_write;
    logic [3:0][31:0]       capt_cycle;

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        reset_sync #(
            .ASYNC_ASSERT (1'b1)
        ) u_lane_reset_sync (
            .clk       (rx_clk[lane]),
            .rst_in_n  (core_rst_n & ~lane_hold[lane]),
            .test_mode (test_mode),
            .rst_out_n (lane_rst_n[lane])
        );

        lane_rx u_lane_rx (
            .rx_clk      (rx_clk[lane]),
            .rst_n       (lane_rst_n[lane]),
            .lane_iq     (lane_iq[lane]),
            .lane_strobe (lane_strobe[lane]),
            .rd_gray     (rd_gray[lane]),
            .wr_gray     (wr_gray[lane]),
            .entries     (entries[lane]),
            .overflow    (rx_overflow[lane])
        );

        lane_align u_lane_align (
            .clk           (core_clk),
            .rst_n         (core_reset_out_n),
            .wr_gray       (wr_gray[lane]),
            .entries       (entries[lane]),
            .rx_overflow   (rx_overflow[lane]),
            .lane_offset   (lane_offset[lane]),
            .frame_len     (frame_len),
            .rd_gray       (rd_gray[lane]),
            .lane_hold     (lane_hold[lane]),
            .sample_valid  (sample_valid[lane]),
            .sample_strobe (sample_strobe[lane]),
            .sample_index  (sample_index[lane]),
            .sample_re     (sample_re[lane]),
            .sample_im     (sample_im[lane]),
            .present       (present[lane]),
            .overflow      (overflow[lane])
        );

        derotator u_derotator (
            .clk       (core_clk),
            .rst_n     (core_reset_out_n),
            .scan_en   (scan_en),
            .in_write  (window_write[lane]),
            .in_first  (window_first[lane]),
            .in_re     (sample_re[lane]),
            .in_im     (sample_im[lane]),
            .freq      (freq),
            .phase0    (phase0),
            .phase1    (phase1),
            .out_write (derot_write[lane]),
            .out_re    (derot_re[lane]),
            .out_im    (derot_im[lane])
        );
    end

    capture_ctrl u_capture_ctrl (
        .clk           (core_clk),
        .rst_n         (core_reset_out_n),
        .scan_en       (scan_en),
        .arm           (arm),
        .start0        (start0),
        .start1        (start1),
        .cycle_count   (cycle_count),
        .lane_present  (present),
        .sample_valid  (sample_valid),
        .sample_strobe (sample_strobe),
        .sample_index  (sample_index),
        .window_write  (window_write),
        .window_first  (window_first),
        .derot_write   (derot_write),
        .derot_re      (derot_re),
        .derot_im      (derot_im),
        .cap_men       (cap_men),
        .cap_wen       (cap_wen),
        .cap_addr      (cap_addr),
        .cap_din       (cap_din),
        .cap_bm        (cap_bm),
        .armed         (armed),
        .done          (done),
        .left_out      (left_out),
        .capture_write (capture_write),
        .capt_cycle    (capt_cycle)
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

    // SAMPLE MONITOR
    // Every sample of a present lane must be the next transmitted one, with its strobe and aligned index.
    int      next_n [4];
    bit      tracking [4];
    int      sample_errors [4];
    int      samples_seen [4];
    realtime latency_min [4];
    realtime latency_max [4];
    int      hold_cycles [4];
    int      hold_pulses [4];
    int      joins [4];
    int      join_n [4];
    int      bad_joins [4];
    int      expected_index [4];
    int      quiet_count [4];
    int      quiet_at_loss [4];
    bit      present_before [4];

    function automatic int lane_offset_value(int lane);
        return $signed(lane_offset[lane]);
    endfunction

    always @(posedge core_clk) begin
        for (int lane = 0; lane < 4; lane++) begin
            if (lane_hold[lane]) begin
                hold_cycles[lane]++;
            end
            if (present[lane] && !present_before[lane] && !(sample_valid[lane] && sample_strobe[lane])) begin
                bad_joins[lane]++;
            end
            quiet_count[lane] = sample_valid[lane] ? 0 : quiet_count[lane] + 1;
            if (!present[lane] && present_before[lane]) begin
                quiet_at_loss[lane] = quiet_count[lane];
            end
            present_before[lane] = present[lane];
            if (core_reset_out_n && sample_valid[lane]) begin
                int n;
                samples_seen[lane]++;
                if (sample_strobe[lane] && !tracking[lane]) begin
                    n = tick[lane] - skew[lane];
                    while (n > 0 && ((n % FRAME) != 0 || sample_i(lane, n) != sample_re[lane])) begin
                        n--;
                    end
                    tracking[lane] = 1'b1;
                    joins[lane]++;
                    join_n[lane] = n;
                end else begin
                    n = next_n[lane];
                end
                if (strobe_sent[lane].exists(n) && strobe_sent[lane][n]) begin
                    expected_index[lane] = lane_offset_value(lane);
                end else begin
                    expected_index[lane] = expected_index[lane] + 1;
                end
                if (sample_re[lane] != sample_i(lane, n) || sample_im[lane] != sample_q(lane, n)
                    || !strobe_sent[lane].exists(n) || sample_strobe[lane] != strobe_sent[lane][n]
                    || sample_index[lane] != 20'(expected_index[lane])) begin
                    if (sample_errors[lane] < 5) begin
                        $display("lane %0d sample %0d: got strobe %0b I %03x Q %03x index %0d", lane, n,
                                 sample_strobe[lane], sample_re[lane], sample_im[lane], sample_index[lane]);
                    end
                    sample_errors[lane]++;
                end
                if (tick_time[lane].exists(n)) begin
                    realtime latency;
                    latency = $realtime - tick_time[lane][n];
                    if (latency < latency_min[lane]) latency_min[lane] = latency;
                    if (latency > latency_max[lane]) latency_max[lane] = latency;
                end
                next_n[lane] = n + 1;
            end
            if (!present[lane]) begin
                tracking[lane] = 1'b0;
            end
        end
    end

    always @(posedge lane_hold[0] or posedge lane_hold[1] or posedge lane_hold[2] or posedge lane_hold[3]) begin
        for (int lane = 0; lane < 4; lane++) begin
            if (lane_hold[lane]) begin
                hold_pulses[lane]++;
            end
        end
    end

    task automatic clear_monitor();
        for (int lane = 0; lane < 4; lane++) begin
            sample_errors[lane] = 0;
            samples_seen[lane]  = 0;
            latency_min[lane]   = 1.0e9;
            latency_max[lane]   = 0.0;
            hold_cycles[lane]   = 0;
            hold_pulses[lane]   = 0;
            joins[lane]         = 0;
            bad_joins[lane]     = 0;
        end
    endtask

    // CAPTURE MEMORY MODEL
    logic [63:0] memory [4][2][512];
    int          writes [4][2];

    always @(posedge core_clk) begin
        for (int lane = 0; lane < 4; lane++) begin
            for (int s = 0; s < 2; s++) begin
                if (cap_men[lane][s] && cap_wen[lane][s]) begin
                    memory[lane][s][cap_addr[lane][s]] = (memory[lane][s][cap_addr[lane][s]] & ~cap_bm[lane][s])
                                                       | (cap_din[lane][s] & cap_bm[lane][s]);
                    writes[lane][s]++;
                end else if (cap_men[lane][s] || cap_addr[lane][s] != 0 || cap_din[lane][s] != 0
                             || cap_bm[lane][s] != 0) begin
                    failed++;
                    $display("FAIL bundle of memory (%0d, %0d) not zero while idle", lane, s);
                end
            end
        end
    end

    // REFERENCE DEROTATION
    function automatic int quarter(int p);
        return int'($floor(32767.0 * $sin(2.0 * 3.14159265358979323846 * p / 1024.0) + 0.5));
    endfunction

    function automatic int sine_table(int p);
        if (p <= 256) return quarter(p);
        if (p <= 512) return quarter(512 - p);
        if (p <= 768) return -quarter(p - 512);
        return -quarter(1024 - p);
    endfunction

    function automatic int saturate16(longint value);
        if (value > 32767) return 32767;
        if (value < -32768) return -32768;
        return int'(value);
    endfunction

    function automatic logic [31:0] derotated(int lane, int n, logic [23:0] phase);
        int     p;
        int     c;
        int     s;
        longint x_re;
        longint x_im;
        int     y_re;
        int     y_im;
        p    = ((int'(phase) + 8192) >> 14) & 1023;
        c    = sine_table((p + 256) % 1024);
        s    = sine_table(p);
        x_re = $signed(sample_i(lane, n));
        x_im = $signed(sample_q(lane, n));
        y_re = saturate16((x_re * c + x_im * s + 1024) >>> 11);
        y_im = saturate16((x_im * c - x_re * s + 1024) >>> 11);
        return {16'(y_re), 16'(y_im)};
    endfunction

    // OCCASION DRIVER
    int frame_base;

    task automatic run_capture(logic [19:0] window0, logic [19:0] window1, logic [23:0] frequency,
                               output logic [3:0] result_left_out, output logic [3:0][31:0] result_cycles);
        int timeout;
        for (int lane = 0; lane < 4; lane++) begin
            writes[lane][0] = 0;
            writes[lane][1] = 0;
        end
        @(posedge core_clk);
        start0 <= window0;
        start1 <= window1;
        freq   <= frequency;
        phase0 <= 24'(frequency * window0);
        phase1 <= 24'(frequency * window1);
        arm    <= 1'b1;
        @(posedge core_clk);
        arm <= 1'b0;
        timeout = 0;
        while (!done && timeout < 100000) begin
            @(posedge core_clk);
            timeout++;
        end
        check(done, "capture done within the time-out");
        result_left_out = left_out;
        result_cycles   = capt_cycle;
    endtask

    // Window s of lane L must hold the derotated transmitted samples from aligned index start_s on.
    task automatic check_windows(int lane, logic [19:0] window0, logic [19:0] window1, logic [23:0] frequency,
                                 string label);
        int errors;
        errors = 0;
        for (int s = 0; s < 2; s++) begin
            logic [19:0] start;
            start = s == 0 ? window0 : window1;
            check(writes[lane][s] == 1024, $sformatf("%s lane %0d window %0d has 1024 writes (%0d)", label, lane,
                                                      s, writes[lane][s]));
            for (int k = 0; k < 1024; k++) begin
                int          n;
                logic [31:0] expected;
                logic [31:0] actual;
                n        = frame_base + int'(start) + k - lane_offset_value(lane);
                expected = derotated(lane, n, 24'(frequency * (start + 20'(k))));
                actual   = k < 512 ? memory[lane][s][k][31:0] : memory[lane][s][k - 512][63:32];
                if (actual != expected) begin
                    if (errors < 4) begin
                        $display("%s lane %0d window %0d sample %0d: got %08x expected %08x", label, lane, s, k,
                                 actual, expected);
                    end
                    errors++;
                end
            end
        end
        check(errors == 0, $sformatf("%s lane %0d windows hold the derotated samples", label, lane));
    endtask

    task automatic reset_all(real hold_ns);
        core_rst_n = 1'b0;
        #(hold_ns);
        core_rst_n = 1'b1;
        repeat (4) @(posedge core_clk);
    endtask

    task automatic start_lanes();
        for (int lane = 0; lane < 4; lane++) begin
            lane_phase[lane] = random_range(0, 32552) / 1000.0;
        end
        fork
            begin #(lane_phase[0]); lane_running[0] = 1'b1; end
            begin #(lane_phase[1]); lane_running[1] = 1'b1; end
            begin #(lane_phase[2]); lane_running[2] = 1'b1; end
            begin #(lane_phase[3]); lane_running[3] = 1'b1; end
        join
    endtask

    task automatic wait_present(logic [3:0] lanes, int limit_cycles);
        int cycles;
        cycles = 0;
        while ((present & lanes) != lanes && cycles < limit_cycles) begin
            @(posedge core_clk);
            cycles++;
        end
    endtask

    // RANDOM NUMBERS
    int unsigned random_state;

    function automatic int random_range(int low, int high);
        random_state = random_state * 32'd1664525 + 32'd1013904223;
        return low + int'((random_state >> 8) % (high - low + 1));
    endfunction

    // TESTS
    realtime spread_worst;
    int      seed;

    initial begin
        logic [3:0]       result_left_out;
        logic [3:0][31:0] result_cycles;
        realtime          overall_min;
        realtime          overall_max;

        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        random_state = seed;
        arm         = 1'b0;
        start0      = '0;
        start1      = '0;
        freq        = '0;
        phase0      = '0;
        phase1      = '0;
        frame_len   = 19'(FRAME);
        lane_offset = '0;
        for (int lane = 0; lane < 4; lane++) begin
            skew[lane] = 0;
        end

        // DDR CAPTURE OVER RESETS AND PHASES
        overall_min = 1.0e9;
        overall_max = 0.0;
        for (int trial = 0; trial < 6; trial++) begin
            lane_running = '0;
            #(100.0);
            for (int lane = 0; lane < 4; lane++) begin
                tick[lane] = 0;
                skew[lane] = random_range(0, 16);
                tick_time[lane].delete();
                strobe_sent[lane].delete();
                tracking[lane] = 1'b0;
            end
            clear_monitor();
            core_rst_n = 1'b0;
            start_lanes();
            #(100.0 + random_range(0, 8510) / 1000.0);
            core_rst_n = 1'b1;
            wait_present(4'hf, 20 * FRAME);
            repeat (FRAME * 5) @(posedge core_clk);
            for (int lane = 0; lane < 4; lane++) begin
                check(present[lane], $sformatf("trial %0d lane %0d present", trial, lane));
                check(samples_seen[lane] > FRAME, $sformatf("trial %0d lane %0d samples seen (%0d)", trial, lane,
                                                            samples_seen[lane]));
                check(sample_errors[lane] == 0, $sformatf("trial %0d lane %0d samples in order (%0d errors)",
                                                          trial, lane, sample_errors[lane]));
                check(!overflow[lane], $sformatf("trial %0d lane %0d no overflow", trial, lane));
                check(hold_pulses[lane] == 0, $sformatf("trial %0d lane %0d not flushed", trial, lane));
                if (latency_min[lane] < overall_min) overall_min = latency_min[lane];
                if (latency_max[lane] > overall_max) overall_max = latency_max[lane];
            end
        end
        spread_worst = overall_max - overall_min;
        $display("FIGURE pin_to_sample_latency_ns min %0.3f max %0.3f spread %0.3f (core period %0.2f)",
                 overall_min, overall_max, spread_worst, CORE_PERIOD);
        check(spread_worst < CORE_PERIOD, "pin to sample latency repeats within one core cycle");

        // CAPTURE WITH SKEWS AND OFFSETS
        lane_offset[0] = 6'd0;
        lane_offset[1] = 6'd3;
        lane_offset[2] = 6'h3e;
        lane_offset[3] = 6'd16;
        wait_present(4'hf, 20 * FRAME);
        @(posedge core_clk iff sample_valid[0] && sample_strobe[0]);
        frame_base = ((tick[0] - skew[0]) / FRAME) * FRAME;
        begin
            logic [19:0] window0;
            logic [19:0] window1;
            logic [23:0] frequency;
            window0   = 20'd200;
            window1   = 20'd1300;
            frequency = 24'h01_2345;
            run_capture(window0, window1, frequency, result_left_out, result_cycles);
            check(result_left_out == 4'h0, $sformatf("all lanes take part (left out %b)", result_left_out));
            for (int lane = 0; lane < 4; lane++) begin
                real expected;
                real measured;
                int  first0;
                int  first;
                check_windows(lane, window0, window1, frequency, "skewed");
                first0   = frame_base + int'(window0) - lane_offset_value(0);
                first    = frame_base + int'(window0) - lane_offset_value(lane);
                expected = (tick_time[lane][first] - tick_time[0][first0]) / CORE_PERIOD;
                measured = real'(result_cycles[lane]) - real'(result_cycles[0]);
                $display("lane %0d skew %0d offset %0d capture cycle %0d (relative %0.1f, expected %0.1f)", lane,
                         skew[lane], lane_offset_value(lane), result_cycles[lane], measured, expected);
                check(measured > expected - 1.0 && measured < expected + 1.0,
                      $sformatf("lane %0d capture cycle follows skew and offset", lane));
            end
        end

        for (int lane = 0; lane < 4; lane++) begin
            check(sample_errors[lane] == 0, $sformatf("lane %0d samples in order across offset changes", lane));
        end

        // STOPPED LANE CLOCK
        lane_offset = '0;
        wait_present(4'hf, 20 * FRAME);
        @(posedge core_clk iff sample_valid[0] && sample_strobe[0]);
        frame_base = ((tick[0] - skew[0]) / FRAME) * FRAME;
        clear_monitor();
        fork
            begin
                logic [3:0][31:0] cycles;
                run_capture(20'd100, 20'd1200, 24'h00_0400, result_left_out, cycles);
            end
            begin
                @(posedge core_clk iff writes[2][0] == 300);
                lane_running[2] = 1'b0;
            end
        join
        check(result_left_out == 4'b0100, $sformatf("stopped lane 2 is left out (left out %b)", result_left_out));
        check(!present[2], "stopped lane 2 is absent");
        check(quiet_at_loss[2] == 16, $sformatf("lane 2 turns absent 16 cycles after its last sample (%0d)",
                                                quiet_at_loss[2]));
        check(hold_pulses[2] == 1 && hold_cycles[2] == 64,
              $sformatf("stopped lane 2 flushed once for 64 cycles (%0d pulses, %0d cycles)", hold_pulses[2],
                        hold_cycles[2]));
        for (int lane = 0; lane < 4; lane++) begin
            if (lane != 2) begin
                check_windows(lane, 20'd100, 20'd1200, 24'h00_0400, "stopped");
            end
        end

        // RESTART WITH A RUNT PULSE
        repeat (200) @(posedge core_clk);
        check(hold_pulses[2] == 1, "a stopped lane is not flushed again");
        begin
            int joins_before;
            joins_before = joins[2];
            #(3.0);
            rx_clk[2] = 1'b1;
            #(2.0);
            rx_clk[2] = 1'b0;
            #(7.0);
            lane_running[2] = 1'b1;
            repeat (100) @(posedge core_clk);
            check(!present[2], "restarted lane 2 stays absent before its strobe");
            wait_present(4'b0100, 20 * FRAME);
            repeat (4) @(posedge core_clk);
            check(present[2] && joins[2] == joins_before + 1, "restarted lane 2 rejoins");
            check((join_n[2] % FRAME) == 0, "restarted lane 2 joins at a frame start");
        end

        // LANE WITHOUT STROBE
        strobe_enabled[3] = 1'b0;
        repeat ((FRAME + 1024) * 4 + 2000) @(posedge core_clk);
        check(!present[3], "lane 3 without strobe times out");
        check(hold_pulses[3] == 0, "strobe time-out does not flush");
        wait_present(4'h7, 20 * FRAME);
        @(posedge core_clk iff sample_valid[0] && sample_strobe[0]);
        frame_base = ((tick[0] - skew[0]) / FRAME) * FRAME;
        run_capture(20'd10, 20'd1100, 24'h00_0000, result_left_out, result_cycles);
        check(result_left_out == 4'b1000, $sformatf("lane 3 without strobe is left out (left out %b)",
                                                     result_left_out));
        strobe_enabled[3] = 1'b1;
        wait_present(4'hf, 20 * FRAME);
        check(present[3], "lane 3 rejoins at its next strobe");

        for (int lane = 0; lane < 4; lane++) begin
            check(sample_errors[lane] == 0, $sformatf("lane %0d samples in order across stop and time-out", lane));
        end

        // SECOND STROBE WITHOUT A WINDOW
        @(posedge core_clk iff sample_valid[0] && sample_strobe[0]);
        run_capture(20'(FRAME + 10), 20'(FRAME + 1100), 24'h00_0000, result_left_out, result_cycles);
        check(result_left_out == 4'hf, $sformatf("windows beyond the frame drop every lane (left out %b)",
                                                  result_left_out));

        // ABSENT AFTER RESET
        lane_running[1] = 1'b0;
        reset_all(100.0);
        clear_monitor();
        repeat (4 * FRAME) @(posedge core_clk);
        check(!present[1], "lane 1 whose clock never runs is absent");
        check(hold_pulses[1] == 0, "lane 1 is not flushed in a loop");
        check(sample_errors[0] + sample_errors[2] + sample_errors[3] == 0, "samples in order after the reset");
        for (int lane = 0; lane < 4; lane++) begin
            check(bad_joins[lane] == 0, $sformatf("lane %0d joined only at strobe samples", lane));
        end

        $display("%0d passed, %0d failed", passed, failed);
        if (failed == 0) begin
            $display("UNIT PASS lane_tb");
        end else begin
            $display("UNIT FAIL lane_tb");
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
