// Unit testbench of delay_profile from IFFT output images, results printed for the checker.
`timescale 1ns / 1ps

module delay_profile_tb;

    localparam int TIMEOUT   = 10000;
    localparam int MAX_RUNS  = 32;
    localparam int RUN_WORDS = 4;
    localparam int IMAGES    = 8;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #4.255 clk = ~clk;

    // UNIT UNDER TEST
    logic                  start = 1'b0;
    logic [3:0]            lane_mask = '0;
    logic [4:0]            edge_shift = '0;
    logic [7:0]            edge_window = '0;
    logic                  busy;
    logic                  done;
    logic [15:0]           timing;
    logic                  empty;
    logic [3:0][1:0]       cap_men;
    logic [3:0][1:0]       cap_wen;
    logic [3:0][1:0][8:0]  cap_addr;
    logic [3:0][1:0][63:0] cap_din;
    logic [3:0][1:0][63:0] cap_bm;
    logic [3:0][1:0][63:0] cap_rdata;
    logic [1:0][31:0]      comb_a_rdata;
    logic [1:0][31:0]      comb_b_rdata;

    delay_profile u_delay_profile (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (1'b0),
        .start       (start),
        .lane_mask   (lane_mask),
        .edge_shift  (edge_shift),
        .edge_window (edge_window),
        .busy        (busy),
        .done        (done),
        .timing      (timing),
        .empty       (empty),
        .cap_men     (cap_men),
        .cap_wen     (cap_wen),
        .cap_addr    (cap_addr),
        .cap_din     (cap_din),
        .cap_bm      (cap_bm),
        .cap_rdata   (cap_rdata)
    );

    // MEMORIES
    logic                  bench_men = 1'b0;
    logic                  bench_wen = 1'b0;
    logic [8:0]            bench_addr = '0;
    logic [3:0][1:0][63:0] bench_cap_din = '0;

    estimator_memories u_memories (
        .clk            (clk),
        .cap_men        (cap_men),
        .cap_wen        (cap_wen),
        .cap_addr       (cap_addr),
        .cap_din        (cap_din),
        .cap_bm         (cap_bm),
        .comb_a_men     ('0),
        .comb_a_wen     ('0),
        .comb_a_addr    ('0),
        .comb_a_din     ('0),
        .comb_b_men     ('0),
        .comb_b_wen     ('0),
        .comb_b_addr    ('0),
        .comb_b_din     ('0),
        .bench_men      (bench_men),
        .bench_wen      (bench_wen),
        .bench_addr     (bench_addr),
        .bench_cap_din  (bench_cap_din),
        .bench_comb_din ('0),
        .cap_rdata      (cap_rdata),
        .comb_a_rdata   (comb_a_rdata),
        .comb_b_rdata   (comb_b_rdata)
    );

    // BUNDLE RULES
    // Only symbol 0 memories are read, and nothing is requested while idle.
    int bench_errors = 0;

    always @(negedge clk) begin
        if (rst_n && !busy && ((cap_men != 0) || (cap_addr != 0))) begin
            $display("ERROR memory request while not busy");
            bench_errors = bench_errors + 1;
        end
        for (int l = 0; l < 4; l++) begin
            if (rst_n && (cap_men[l][1] || cap_addr[l][1] != 0 || (cap_men[l][0] && !lane_mask[l]))) begin
                $display("ERROR read of a symbol 1 memory or of a lane outside the mask");
                bench_errors = bench_errors + 1;
            end
        end
        if (rst_n && ((cap_wen != 0) || (cap_din != 0) || (cap_bm != 0))) begin
            $display("ERROR bundle field that must stay zero");
            bench_errors = bench_errors + 1;
        end
    end

    // IMAGES
    logic [63:0] image [0:IMAGES*2048-1];
    logic [31:0] runs [0:MAX_RUNS*RUN_WORDS];

    task automatic load_image(input int index);
        for (int w = 0; w < 512; w++) begin
            @(negedge clk);
            bench_men <= 1'b1;
            bench_wen <= 1'b1;
            bench_addr <= 9'(w);
            for (int l = 0; l < 4; l++) begin
                bench_cap_din[l][0] <= image[index * 2048 + l * 512 + w];
                bench_cap_din[l][1] <= 64'd0;
            end
        end
        @(negedge clk);
        bench_men <= 1'b0;
        bench_wen <= 1'b0;
        bench_addr <= '0;
        bench_cap_din <= '0;
    endtask

    // RUNS
    string dir;
    int    run_count;
    int    cycles;

    initial begin
        if (!$value$plusargs("dir=%s", dir)) begin
            dir = ".";
        end
        $readmemh({dir, "/profile.hex"}, image);
        $readmemh({dir, "/runs.hex"}, runs);
        run_count = int'(runs[0]);

        repeat (4) @(negedge clk);
        rst_n = 1'b1;

        for (int r = 0; r < run_count; r++) begin
            int base;
            base = 1 + r * RUN_WORDS;
            load_image(int'(runs[base + 3]));
            @(negedge clk);
            start       <= 1'b1;
            lane_mask   <= 4'(runs[base]);
            edge_shift  <= 5'(runs[base + 1]);
            edge_window <= 8'(runs[base + 2]);
            @(negedge clk);
            start <= 1'b0;
            cycles = 1;
            while (!done) begin
                if (cycles > TIMEOUT) begin
                    $display("ERROR run %0d timed out", r);
                    bench_errors = bench_errors + 1;
                    break;
                end
                @(negedge clk);
                cycles++;
            end
            $display("PROFILE %0d cycles %0d timing %04h empty %0d", r, cycles, timing, empty);
            @(negedge clk);
            if (busy || done) begin
                $display("ERROR run %0d: busy or done after the done cycle", r);
                bench_errors = bench_errors + 1;
            end
        end

        $display("END errors %0d", bench_errors);
        $finish;
    end

endmodule
