// Unit testbench of the FFT engine from memory images in to memory images out.
`timescale 1ns / 1ps

module fft_engine_tb;

    parameter int BUTTERFLIES = 1;

    localparam int TIMEOUT = 20000;
    localparam int MAX_RUNS = 16;

    logic clk = 1'b0;
    logic rst_n = 1'b1;

    always #4.255 clk = ~clk;

    // ENGINE
    logic                  start = 1'b0;
    logic                  mode = 1'b0;
    logic [3:0]            lane_mask = '0;
    logic [8:0]            tone_count = '0;
    logic                  clear_saturated = 1'b0;
    logic                  busy;
    logic                  done;
    logic                  saturated;
    logic [3:0][1:0]       cap_men;
    logic [3:0][1:0]       cap_wen;
    logic [3:0][1:0][8:0]  cap_addr;
    logic [3:0][1:0][63:0] cap_din;
    logic [3:0][1:0][63:0] cap_bm;
    logic [3:0][1:0][63:0] cap_rdata;
    logic [1:0]            comb_a_men;
    logic [1:0]            comb_a_wen;
    logic [1:0][8:0]       comb_a_addr;
    logic [1:0][31:0]      comb_a_din;
    logic [1:0]            comb_b_men;
    logic [1:0]            comb_b_wen;
    logic [1:0][8:0]       comb_b_addr;
    logic [1:0][31:0]      comb_b_din;
    logic [1:0][31:0]      comb_a_rdata;
    logic [1:0][31:0]      comb_b_rdata;

    fft_engine #(
        .BUTTERFLIES (BUTTERFLIES)
    ) u_fft_engine (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .start           (start),
        .mode            (mode),
        .lane_mask       (lane_mask),
        .tone_count      (tone_count),
        .clear_saturated (clear_saturated),
        .busy            (busy),
        .done            (done),
        .saturated       (saturated),
        .cap_men         (cap_men),
        .cap_wen         (cap_wen),
        .cap_addr        (cap_addr),
        .cap_din         (cap_din),
        .cap_bm          (cap_bm),
        .cap_rdata       (cap_rdata),
        .comb_a_men      (comb_a_men),
        .comb_a_wen      (comb_a_wen),
        .comb_a_addr     (comb_a_addr),
        .comb_a_din      (comb_a_din),
        .comb_b_men      (comb_b_men),
        .comb_b_wen      (comb_b_wen),
        .comb_b_addr     (comb_b_addr),
        .comb_b_din      (comb_b_din),
        .comb_a_rdata    (comb_a_rdata),
        .comb_b_rdata    (comb_b_rdata)
    );

    // MEMORIES
    logic                  bench_men = 1'b0;
    logic                  bench_wen = 1'b0;
    logic [8:0]            bench_addr = '0;
    logic [511:0]          bench_cap_din = '0;   // memory m at bits 64 m upwards
    logic [1:0][31:0]      bench_comb_din = '0;
    logic                  checking = 1'b0;
    int                    memory_errors;

    fft_memory_model u_memories (
        .clk            (clk),
        .checking       (checking),
        .cap_men        (cap_men),
        .cap_wen        (cap_wen),
        .cap_addr       (cap_addr),
        .cap_din        (cap_din),
        .cap_bm         (cap_bm),
        .comb_a_men     (comb_a_men),
        .comb_a_wen     (comb_a_wen),
        .comb_a_addr    (comb_a_addr),
        .comb_a_din     (comb_a_din),
        .comb_b_men     (comb_b_men),
        .comb_b_wen     (comb_b_wen),
        .comb_b_addr    (comb_b_addr),
        .comb_b_din     (comb_b_din),
        .bench_men      (bench_men),
        .bench_wen      (bench_wen),
        .bench_addr     (bench_addr),
        .bench_cap_din  (bench_cap_din),
        .bench_comb_din (bench_comb_din),
        .cap_rdata      (cap_rdata),
        .comb_a_rdata   (comb_a_rdata),
        .comb_b_rdata   (comb_b_rdata),
        .errors         (memory_errors)
    );

    // IDLE BUNDLE
    // Outside a run the engine must leave every macro port to the others, and
    // no control output may be unknown once reset has been asserted.
    int bench_errors = 0;

    always @(negedge clk) begin
        if ($isunknown(busy) || $isunknown(done) || $isunknown(saturated) || $isunknown(cap_men) || $isunknown(cap_wen) || $isunknown(comb_a_men) || $isunknown(comb_b_men)) begin
            $display("ERROR unknown control output at %t", $time);
            bench_errors = bench_errors + 1;
        end
        if (rst_n && !busy && ((cap_men != 0) || (comb_a_men != 0) || (comb_b_men != 0))) begin
            $display("ERROR memory request while not busy");
            bench_errors = bench_errors + 1;
        end
    end

    // IMAGES
    logic [63:0] capture_image [0:4095];
    logic [31:0] comb_image [0:1023];
    logic [20:0] runs [0:MAX_RUNS-1];
    int          run_count;

    task automatic load_memories();
        for (int w = 0; w < 512; w++) begin
            @(negedge clk);
            bench_men <= 1'b1;
            bench_wen <= 1'b1;
            bench_addr <= 9'(w);
            for (int m = 0; m < 8; m++) begin
                bench_cap_din[m * 64 +: 64] <= capture_image[m * 512 + w];
            end
            for (int p = 0; p < 2; p++) begin
                bench_comb_din[p] <= comb_image[p * 512 + w];
            end
        end
        @(negedge clk);
        bench_men <= 1'b0;
        bench_wen <= 1'b0;
        bench_addr <= '0;
        bench_cap_din <= '0;
        bench_comb_din <= '0;
    endtask

    logic [511:0] cap_rdata_flat;

    assign cap_rdata_flat = cap_rdata;

    task automatic dump_memories();
        for (int w = 0; w < 514; w++) begin
            @(negedge clk);
            if (w >= 2) begin
                for (int m = 0; m < 8; m++) begin
                    capture_image[m * 512 + w - 2] = cap_rdata_flat[m * 64 +: 64];
                end
                for (int p = 0; p < 2; p++) begin
                    comb_image[p * 512 + w - 2] = comb_b_rdata[p];
                end
            end
            bench_men <= (w < 512);
            bench_addr <= (w < 512) ? 9'(w) : 9'd0;
        end
    endtask

    // RUNS
    task automatic transform(input logic run_mode, input logic [3:0] run_mask, input logic [8:0] run_tones,
                             input logic keep, input bit restart, output int cycles);
        @(negedge clk);
        clear_saturated <= !keep;
        @(negedge clk);
        clear_saturated <= 1'b0;
        start <= 1'b1;
        mode <= run_mode;
        lane_mask <= run_mask;
        tone_count <= run_tones;
        checking <= 1'b1;
        @(negedge clk);
        start <= 1'b0;
        mode <= 1'b0;
        lane_mask <= '0;
        tone_count <= '0;
        cycles = 1;
        while (!done) begin
            // A start while busy must be ignored.
            if (restart && cycles == 100) begin
                start <= 1'b1;
                mode <= ~run_mode;
                lane_mask <= 4'b1111;
                tone_count <= 9'd7;
            end else begin
                start <= 1'b0;
            end
            if (cycles > TIMEOUT) begin
                $display("ERROR run timed out");
                bench_errors = bench_errors + 1;
                break;
            end
            @(negedge clk);
            cycles++;
        end
        start <= 1'b0;
        if (busy) begin
            $display("ERROR busy still high with done");
            bench_errors = bench_errors + 1;
        end
        @(negedge clk);
        if (done) begin
            $display("ERROR done longer than one cycle");
            bench_errors = bench_errors + 1;
        end
        checking <= 1'b0;
        repeat (4) @(negedge clk);
    endtask

    // RESET IN A RUN
    // A reset in the middle of an FFT must clear every request at once and
    // leave the engine ready for the next start.
    task automatic abort_run();
        @(negedge clk);
        start <= 1'b1;
        lane_mask <= 4'b0001;
        @(negedge clk);
        start <= 1'b0;
        lane_mask <= '0;
        repeat (3000) @(negedge clk);
        rst_n <= 1'b0;
        @(negedge clk);
        if (busy || saturated || cap_men != 0 || cap_din != 0 || comb_a_men != 0 || comb_b_men != 0) begin
            $display("ERROR engine still active in reset");
            bench_errors = bench_errors + 1;
        end
        repeat (2) @(negedge clk);
        rst_n <= 1'b1;
        repeat (2) @(negedge clk);
    endtask

    initial begin
        string directory;
        int    log_file;
        int    cycles;

        if (!$value$plusargs("dir=%s", directory)) begin
            $fatal(1, "no +dir= given");
        end
        $readmemh({directory, "/capture_in.hex"}, capture_image);
        $readmemh({directory, "/comb_in.hex"}, comb_image);
        $readmemh({directory, "/runs.hex"}, runs);
        log_file = $fopen({directory, "/run_count.txt"}, "r");
        if (log_file == 0 || $fscanf(log_file, "%d", run_count) != 1) begin
            $fatal(1, "no run count");
        end
        $fclose(log_file);

        rst_n <= 1'b0;
        repeat (3) @(negedge clk);
        rst_n <= 1'b1;
        abort_run();
        load_memories();

        log_file = $fopen({directory, "/runs_out.txt"}, "w");
        for (int r = 0; r < run_count; r++) begin
            transform(runs[r][16], runs[r][15:12], runs[r][8:0], runs[r][17], r == 0, cycles);
            $fdisplay(log_file, "%0d %0d %0d", r, cycles, saturated);
            $display("run %0d mode %0d mask %b tones %0d: %0d cycles, saturated %0d",
                     r, runs[r][16], runs[r][15:12], runs[r][8:0], cycles, saturated);
        end
        $fclose(log_file);

        dump_memories();
        $writememh({directory, "/capture_out.hex"}, capture_image);
        $writememh({directory, "/comb_out.hex"}, comb_image);

        if (bench_errors + memory_errors != 0) begin
            $display("FAIL %0d protocol errors", bench_errors + memory_errors);
        end else begin
            $display("DONE no protocol errors");
        end
        $finish;
    end

endmodule
