// Unit testbench of cordic_angle and freq_loop from vector lists, results printed for the checker.
`timescale 1ns / 1ps

module angle_tb;

    localparam int TIMEOUT     = 200;
    localparam int ANGLE_COUNT = 600;
    localparam int FREQ_COUNT  = 200;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #4.255 clk = ~clk;

    // UNITS UNDER TEST
    logic               angle_start = 1'b0;
    logic signed [43:0] x = '0;
    logic signed [43:0] y = '0;
    logic               angle_done;
    logic [15:0]        angle;

    cordic_angle u_cordic_angle (
        .clk   (clk),
        .rst_n (rst_n),
        .start (angle_start),
        .x     (x),
        .y     (y),
        .done  (angle_done),
        .angle (angle)
    );

    logic               freq_start = 1'b0;
    logic [23:0]        freq_occ = '0;
    logic [15:0]        freq_gain = '0;
    logic               no_lane = 1'b0;
    logic               freq_busy;
    logic               freq_done;
    logic [23:0]        freq_new;

    freq_loop u_freq_loop (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (1'b0),
        .start     (freq_start),
        .corr_re   (x),
        .corr_im   (y),
        .freq_occ  (freq_occ),
        .freq_gain (freq_gain),
        .no_lane   (no_lane),
        .busy      (freq_busy),
        .done      (freq_done),
        .freq_new  (freq_new)
    );

    // VECTORS
    logic [43:0] angle_vectors [0:2*ANGLE_COUNT-1];
    logic [43:0] freq_vectors [0:5*FREQ_COUNT-1];
    string       dir;
    int          cycles;
    int          bench_errors = 0;

    initial begin
        if (!$value$plusargs("dir=%s", dir)) begin
            dir = ".";
        end
        $readmemh({dir, "/angle.hex"}, angle_vectors);
        $readmemh({dir, "/freq.hex"}, freq_vectors);

        repeat (4) @(negedge clk);
        rst_n = 1'b1;

        for (int i = 0; i < ANGLE_COUNT; i++) begin
            @(negedge clk);
            angle_start <= 1'b1;
            x <= angle_vectors[2 * i];
            y <= angle_vectors[2 * i + 1];
            @(negedge clk);
            angle_start <= 1'b0;
            cycles = 1;
            while (!angle_done && cycles < TIMEOUT) begin
                @(negedge clk);
                cycles++;
            end
            $display("ANGLE %0d cycles %0d angle %04h", i, cycles, angle);
        end

        for (int i = 0; i < FREQ_COUNT; i++) begin
            @(negedge clk);
            freq_start <= 1'b1;
            x         <= freq_vectors[5 * i];
            y         <= freq_vectors[5 * i + 1];
            freq_occ  <= 24'(freq_vectors[5 * i + 2]);
            freq_gain <= 16'(freq_vectors[5 * i + 3]);
            no_lane   <= freq_vectors[5 * i + 4][0];
            @(negedge clk);
            freq_start <= 1'b0;
            cycles = 1;
            while (!freq_done && cycles < TIMEOUT) begin
                @(negedge clk);
                cycles++;
            end
            if (!freq_done) begin
                $display("ERROR frequency run %0d timed out", i);
                bench_errors = bench_errors + 1;
            end
            $display("FREQ %0d cycles %0d freq %06h", i, cycles, freq_new);
            @(negedge clk);
            if (freq_busy || freq_done) begin
                $display("ERROR frequency run %0d: busy or done after the done cycle", i);
                bench_errors = bench_errors + 1;
            end
        end

        $display("END errors %0d", bench_errors);
        $finish;
    end

endmodule
