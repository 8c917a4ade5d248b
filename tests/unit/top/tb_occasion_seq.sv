// Sequencer test with stand-in units that answer after fixed delays.
`timescale 1ns / 1ps

module tb_occasion_seq;

    parameter int BUTTERFLIES = 1;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #4.255 clk = ~clk;

    // SEQUENCER PORTS
    logic        ssb_valid = 1'b0;
    logic        ssb_ready;
    logic [18:0] ssb_slot_start = 19'd0;
    logic [15:0] ssb_freq = 16'd0;
    logic        rpt_valid;
    logic        rpt_ready = 1'b0;
    logic [15:0] rpt_timing;
    logic [23:0] rpt_freq;
    logic [7:0]  rpt_status;
    logic        cfg_clear = 1'b0;
    logic [18:0] cfg_win0 = 19'd0;
    logic [18:0] cfg_win1 = 19'd0;
    logic        busy;
    logic        report_waiting;
    logic [3:0]  load_pending;
    logic        freq_reload;
    logic [31:0] occasions;
    logic [31:0] cycles_last;
    logic [31:0] cycle_count;
    logic [23:0] freq_occ;
    logic        arm;
    logic [19:0] window_start0;
    logic [19:0] window_start1;
    logic [23:0] phase0;
    logic [23:0] phase1;
    logic        capture_write = 1'b0;
    logic        capture_done = 1'b0;
    logic [3:0]  capture_left_out = 4'd0;
    logic        fft_start;
    logic        fft_mode;
    logic [3:0]  fft_lane_mask;
    logic        fft_clear_saturated;
    logic        fft_busy = 1'b0;
    logic        fft_done = 1'b0;
    logic        comb_start;
    logic [1:0]  comb_lane;
    logic        comb_load;
    logic        comb_first_lane;
    logic        comb_busy = 1'b0;
    logic        comb_done = 1'b0;
    logic        comb_load_done = 1'b0;
    logic        freq_start;
    logic        freq_no_lane;
    logic        freq_busy = 1'b0;
    logic        freq_done = 1'b0;
    logic        profile_start;
    logic [3:0]  profile_lane_mask;
    logic        profile_busy = 1'b0;
    logic        profile_done = 1'b0;

    occasion_seq #(
        .BUTTERFLIES (BUTTERFLIES)
    ) dut (
        .clk (clk), .rst_n (rst_n),
        .ssb_valid (ssb_valid), .ssb_ready (ssb_ready), .ssb_cell_id (10'd5), .ssb_slot (5'd19),
        .ssb_slot_start (ssb_slot_start), .ssb_freq (ssb_freq),
        .rpt_valid (rpt_valid), .rpt_ready (rpt_ready), .rpt_timing (rpt_timing), .rpt_freq (rpt_freq), .rpt_status (rpt_status),
        .cfg_enable (1'b1), .cfg_clear (cfg_clear), .cfg_alpha (3'd4), .cfg_tones (9'd300), .cfg_tone_base (10'd0),
        .cfg_seq_start (12'd0), .cfg_sym0_l (4'd4), .cfg_sym1_l (4'd8), .cfg_slot_delta (5'd3),
        .cfg_win0 (cfg_win0), .cfg_win1 (cfg_win1), .cfg_edge_shift (5'd3), .cfg_edge_window (8'd32), .cfg_freq_gain (16'd0),
        .busy (busy), .report_waiting (report_waiting), .load_pending (load_pending), .freq_reload (freq_reload),
        .occasions (occasions), .cycles_last (cycles_last), .cycle_count (cycle_count),
        .alpha (), .tone_count (), .tone_base (), .seq_start (), .cell_id (), .slot_number (), .sym0_l (), .sym1_l (),
        .edge_shift (), .edge_window (), .freq_gain (), .freq_occ (freq_occ),
        .arm (arm), .window_start0 (window_start0), .window_start1 (window_start1), .phase0 (phase0), .phase1 (phase1),
        .capture_write (capture_write), .capture_done (capture_done), .capture_left_out (capture_left_out),
        .fft_start (fft_start), .fft_mode (fft_mode), .fft_lane_mask (fft_lane_mask), .fft_clear_saturated (fft_clear_saturated),
        .fft_busy (fft_busy), .fft_done (fft_done), .fft_saturated (1'b0),
        .comb_start (comb_start), .comb_lane (comb_lane), .comb_load (comb_load), .comb_first_lane (comb_first_lane),
        .comb_busy (comb_busy), .comb_done (comb_done), .comb_load_done (comb_load_done),
        .freq_start (freq_start), .freq_no_lane (freq_no_lane), .freq_busy (freq_busy), .freq_done (freq_done),
        .freq_new (freq_occ + 24'd1),
        .profile_start (profile_start), .profile_lane_mask (profile_lane_mask), .profile_busy (profile_busy),
        .profile_done (profile_done), .profile_timing (16'h0123), .profile_empty (1'b0)
    );

    // STAND-IN UNITS
    string schedule;
    int    failures = 0;

    task automatic answer(ref logic busy_flag, ref logic done_flag, input int cycles);
        busy_flag = 1'b1;
        repeat (cycles) @(posedge clk);
        #1;
        busy_flag = 1'b0;
        done_flag = 1'b1;
        @(posedge clk);
        #1;
        done_flag = 1'b0;
    endtask

    always @(posedge clk) begin
        if (fft_start) begin
            schedule = {schedule, $sformatf(" %s%b", fft_mode ? "I" : "F", fft_lane_mask)};
            fork
                begin
                    #1;
                    answer(fft_busy, fft_done, 60);
                end
            join_none
        end
        if (comb_start) begin
            schedule = {schedule, $sformatf(" C%0d", comb_lane)};
            if (comb_load) begin
                schedule = {schedule, "L"};
            end
            fork
                begin
                    #1;
                    comb_load_done = comb_load;
                    answer(comb_busy, comb_done, 25);
                    comb_load_done = 1'b0;
                end
            join_none
        end
        if (freq_start) begin
            schedule = {schedule, " Q"};
            fork
                begin
                    #1;
                    answer(freq_busy, freq_done, 12);
                end
            join_none
        end
        if (profile_start) begin
            schedule = {schedule, $sformatf(" P%b", profile_lane_mask)};
            fork
                begin
                    #1;
                    answer(profile_busy, profile_done, 30);
                end
            join_none
        end
    end

    // ONE OCCASION
    // Every step samples the ports 1 ns after a clock edge, so each read shows the current cycle.
    task automatic step();
        @(posedge clk);
        #1;
    endtask

    task automatic occasion(input logic [3:0] left_out, input logic clear_inside, input string expected);
        int handoff_cycle;
        int arm_cycle;
        int write_cycle;
        int report_cycle;
        logic [18:0] win0;
        logic [18:0] win1;
        logic [23:0] expected_phase0;
        logic [23:0] expected_phase1;
        logic [23:0] expected_freq;

        schedule = "";
        ssb_slot_start = 19'($urandom);
        ssb_freq       = 16'($urandom);
        win0           = 19'($urandom);
        win1           = 19'($urandom);
        cfg_win0       = win0;
        cfg_win1       = win1;
        while (!ssb_ready) step();
        expected_freq = freq_reload ? {ssb_freq, 8'h00} : rpt_freq;
        ssb_valid = 1'b1;
        while (!ssb_ready) step();
        handoff_cycle = cycle_count;
        step();
        ssb_valid = 1'b0;
        cfg_win0  = 19'd0;
        cfg_win1  = 19'd0;

        while (!arm) step();
        arm_cycle = cycle_count;
        expected_phase0 = 24'(freq_occ * window_start0);
        expected_phase1 = 24'(freq_occ * window_start1);
        if (freq_occ != expected_freq || freq_reload) begin
            $display("SEQ FAIL occasion frequency %h expected %h", freq_occ, expected_freq);
            failures++;
        end
        if (arm_cycle - handoff_cycle != 32 || phase0 != expected_phase0 || phase1 != expected_phase1) begin
            $display("SEQ FAIL arm after %0d cycles, phases %h %h expected %h %h", arm_cycle - handoff_cycle, phase0, phase1, expected_phase0, expected_phase1);
            failures++;
        end
        if (window_start0 != 20'(ssb_slot_start) + 20'(win0) || window_start1 != 20'(ssb_slot_start) + 20'(win1)) begin
            $display("SEQ FAIL window starts %h %h", window_start0, window_start1);
            failures++;
        end

        // Capture writes, then completion
        repeat (5) step();
        capture_write = 1'b1;
        write_cycle   = cycle_count;
        step();
        capture_write = 1'b0;
        cfg_clear     = clear_inside;
        step();
        cfg_clear = 1'b0;
        repeat (3) step();
        capture_left_out = left_out;
        capture_done     = 1'b1;
        step();
        capture_done = 1'b0;

        while (!rpt_valid) step();
        report_cycle = cycle_count;
        repeat (3) step();
        if (ssb_ready || !rpt_valid) begin
            $display("SEQ FAIL handshake while the report waits");
            failures++;
        end
        rpt_ready = 1'b1;
        step();
        rpt_ready = 1'b0;

        $display("SEQ left out %b schedule%s status %h cycles %0d (expected %0d) load_pending %b",
                 left_out, schedule, rpt_status, cycles_last, report_cycle - write_cycle, load_pending);
        if (schedule != expected || rpt_freq != freq_occ + 24'd1 || cycles_last != 32'(report_cycle - write_cycle) || rpt_status[3:0] != left_out) begin
            $display("SEQ FAIL expected schedule%s", expected);
            failures++;
        end
    endtask

    initial begin
        repeat (3) @(posedge clk);
        #1;
        rst_n = 1'b1;

        if (BUTTERFLIES == 1) begin
            occasion(4'b0000, 1'b0, " F0001 F0010 C0L F0100 C1L F1000 C2L C3L Q I0011 I1100 P1111");
            occasion(4'b0010, 1'b0, " F0001 F0100 C0 F1000 C2 C3 Q I0001 I1100 P1101");
            occasion(4'b1110, 1'b1, " F0001 C0 Q I0001 P0001");
            occasion(4'b1111, 1'b0, " Q");
            occasion(4'b0111, 1'b0, " F1000 C3L Q I1000 P1000");
        end else begin
            occasion(4'b0000, 1'b0, " F0011 F1100 C0L C1L C2L C3L Q I1111 P1111");
            occasion(4'b0101, 1'b0, " F0010 F1000 C1 C3 Q I1010 P1010");
            occasion(4'b0110, 1'b0, " F1001 C0 C3 Q I1001 P1001");
        end

        if (failures == 0) begin
            $display("SEQ PASS");
        end else begin
            $fatal(1, "SEQ FAIL %0d checks", failures);
        end
        $finish;
    end

endmodule
