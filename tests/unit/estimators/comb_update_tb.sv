// Unit testbench of comb_update from memory images and a run list, results printed for the checker.
`timescale 1ns / 1ps

module comb_update_tb;

    localparam int TIMEOUT  = 20000;
    localparam int MAX_RUNS = 64;
    localparam int RUN_WORDS = 12;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #4.255 clk = ~clk;

    // UNIT UNDER TEST
    logic                  start = 1'b0;
    logic [1:0]            lane = '0;
    logic                  load = 1'b0;
    logic                  first_lane = 1'b0;
    logic [2:0]            alpha = '0;
    logic [8:0]            tone_count = '0;
    logic [9:0]            tone_base = '0;
    logic [11:0]           seq_start = '0;
    logic [9:0]            n_id = '0;
    logic [4:0]            n_s = '0;
    logic [3:0]            l0 = '0;
    logic [3:0]            l1 = '0;
    logic                  busy;
    logic                  done;
    logic                  load_done;
    logic signed [43:0]    corr_re;
    logic signed [43:0]    corr_im;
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

    comb_update u_comb_update (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .start        (start),
        .lane         (lane),
        .load         (load),
        .first_lane   (first_lane),
        .alpha        (alpha),
        .tone_count   (tone_count),
        .tone_base    (tone_base),
        .seq_start    (seq_start),
        .n_id         (n_id),
        .n_s          (n_s),
        .l0           (l0),
        .l1           (l1),
        .busy         (busy),
        .done         (done),
        .load_done    (load_done),
        .corr_re      (corr_re),
        .corr_im      (corr_im),
        .cap_men      (cap_men),
        .cap_wen      (cap_wen),
        .cap_addr     (cap_addr),
        .cap_din      (cap_din),
        .cap_bm       (cap_bm),
        .cap_rdata    (cap_rdata),
        .comb_a_men   (comb_a_men),
        .comb_a_wen   (comb_a_wen),
        .comb_a_addr  (comb_a_addr),
        .comb_a_din   (comb_a_din),
        .comb_b_men   (comb_b_men),
        .comb_b_wen   (comb_b_wen),
        .comb_b_addr  (comb_b_addr),
        .comb_b_din   (comb_b_din),
        .comb_b_rdata (comb_b_rdata)
    );

    // MEMORIES
    logic                  bench_men = 1'b0;
    logic                  bench_wen = 1'b0;
    logic [8:0]            bench_addr = '0;
    logic [3:0][1:0][63:0] bench_cap_din = '0;
    logic [1:0][31:0]      bench_comb_din = '0;

    estimator_memories u_memories (
        .clk            (clk),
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
        .comb_b_rdata   (comb_b_rdata)
    );

    // BUNDLE RULES
    // While idle every request is zero, and the unit never writes a capture memory or reads
    // the comb memories on port A.
    int bench_errors = 0;

    always @(negedge clk) begin
        if (rst_n && !busy && ((cap_men != 0) || (cap_addr != 0) || (comb_a_men != 0) || (comb_b_men != 0)
                               || (comb_a_addr != 0) || (comb_b_addr != 0) || (comb_a_din != 0))) begin
            $display("ERROR memory request while not busy");
            bench_errors = bench_errors + 1;
        end
        if (rst_n && ((cap_wen != 0) || (cap_din != 0) || (cap_bm != 0) || (comb_b_wen != 0) || (comb_b_din != 0)
                      || (comb_a_men != comb_a_wen))) begin
            $display("ERROR bundle field that must stay zero");
            bench_errors = bench_errors + 1;
        end
    end

    // IMAGES
    logic [63:0] capture_image [0:4095];
    logic [31:0] comb_image [0:1023];
    logic [31:0] runs [0:MAX_RUNS*RUN_WORDS];

    task automatic load_memories();
        for (int w = 0; w < 512; w++) begin
            @(negedge clk);
            bench_men <= 1'b1;
            bench_wen <= 1'b1;
            bench_addr <= 9'(w);
            for (int m = 0; m < 8; m++) begin
                bench_cap_din[m / 2][m % 2] <= capture_image[m * 512 + w];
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

    task automatic dump_comb(input int run);
        for (int w = 0; w < 514; w++) begin
            @(negedge clk);
            if (w >= 2) begin
                for (int p = 0; p < 2; p++) begin
                    $display("COMB %0d %0d %0d %08h", run, p, w - 2, comb_b_rdata[p]);
                end
            end
            bench_men <= (w < 512);
            bench_addr <= (w < 512) ? 9'(w) : 9'd0;
        end
    endtask

    // RUNS
    string dir;
    int    run_count;
    int    cycles;
    bit    saw_load_done;

    initial begin
        if (!$value$plusargs("dir=%s", dir)) begin
            dir = ".";
        end
        $readmemh({dir, "/capture.hex"}, capture_image);
        $readmemh({dir, "/comb.hex"}, comb_image);
        $readmemh({dir, "/runs.hex"}, runs);
        run_count = int'(runs[0]);
        if (run_count > MAX_RUNS) begin
            $display("ERROR %0d runs listed, at most %0d fit", run_count, MAX_RUNS);
            bench_errors = bench_errors + 1;
            run_count = MAX_RUNS;
        end

        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (4) @(negedge clk);
        load_memories();

        for (int r = 0; r < run_count; r++) begin
            int base;
            base = 1 + r * RUN_WORDS;
            @(negedge clk);
            start      <= 1'b1;
            lane       <= 2'(runs[base]);
            load       <= runs[base + 1][0];
            first_lane <= runs[base + 2][0];
            alpha      <= 3'(runs[base + 3]);
            tone_count <= 9'(runs[base + 4]);
            tone_base  <= 10'(runs[base + 5]);
            seq_start  <= 12'(runs[base + 6]);
            n_id       <= 10'(runs[base + 7]);
            n_s        <= 5'(runs[base + 8]);
            l0         <= 4'(runs[base + 9]);
            l1         <= 4'(runs[base + 10]);
            @(negedge clk);
            start <= 1'b0;
            cycles = 1;
            saw_load_done = 1'b0;
            while (!done) begin
                if (cycles > TIMEOUT) begin
                    $display("ERROR run %0d timed out", r);
                    bench_errors = bench_errors + 1;
                    break;
                end
                @(negedge clk);
                cycles++;
            end
            saw_load_done = load_done;
            $display("RUN %0d cycles %0d load_done %0d corr %0d %0d", r, cycles, saw_load_done, corr_re, corr_im);
            @(negedge clk);
            if (busy || done) begin
                $display("ERROR run %0d: busy or done after the done cycle", r);
                bench_errors = bench_errors + 1;
            end
            // Inputs other than start may change once done has been seen.
            lane <= 2'd3 - lane;
            load <= ~load;
            first_lane <= ~first_lane;
            dump_comb(r);
        end

        $display("END errors %0d", bench_errors);
        $finish;
    end

endmodule
