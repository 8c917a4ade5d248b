// Capture control opening each lane's windows and writing the derotated samples.
module capture_ctrl (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  scan_en,
    input  logic                  arm,
    input  logic [19:0]           start0,
    input  logic [19:0]           start1,
    input  logic [31:0]           cycle_count,
    input  logic [3:0]            lane_present,
    input  logic [3:0]            sample_valid,
    input  logic [3:0]            sample_strobe,
    input  logic [3:0][19:0]      sample_index,
    output logic [3:0][1:0]       window_write,
    output logic [3:0][1:0]       window_first,
    input  logic [3:0][1:0]       derot_write,
    input  logic [3:0][15:0]      derot_re,
    input  logic [3:0][15:0]      derot_im,
    output logic [3:0][1:0]       cap_men,
    output logic [3:0][1:0]       cap_wen,
    output logic [3:0][1:0][8:0]  cap_addr,
    output logic [3:0][1:0][63:0] cap_din,
    output logic [3:0][1:0][63:0] cap_bm,
    output logic                  armed,
    output logic                  done,
    output logic [3:0]            left_out,
    output logic                  capture_write,
    output logic [3:0][31:0]      capt_cycle
);

    logic                  gclk;
    logic [3:0]            taking_part;
    logic [3:0]            dropped;
    logic [3:0]            finished;
    logic [3:0]            drop_now;

    logic [3:0][1:0]       opened;      // window has taken its first sample
    logic [3:0][1:0]       filling;     // window still takes samples
    logic [3:0][1:0][9:0]  taken;       // samples entered into the derotator
    logic [3:0][1:0][9:0]  written;     // samples written into memory
    logic [3:0][1:0]       complete;
    logic [3:0]            strobe_seen;

    logic [3:0][1:0]       write;
    logic [1:0][19:0]      start;

    assign start[0] = start0;
    assign start[1] = start1;

    // CLOCK GATE
    clock_gate u_clock_gate (
        .clk     (clk),
        .enable  (armed),
        .scan_en (scan_en),
        .gclk    (gclk)
    );

    // WINDOW ENTRY
    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            for (int s = 0; s < 2; s++) begin
                window_first[lane][s] = armed & taking_part[lane] & ~dropped[lane] & sample_valid[lane]
                                      & ~opened[lane][s] & (sample_index[lane] == start[s]);
                window_write[lane][s] = window_first[lane][s]
                                      | (armed & taking_part[lane] & ~dropped[lane] & sample_valid[lane]
                                         & filling[lane][s]);
            end
        end
    end

    // DROPS
    // The second strobe also drops a lane that opened window 0 but can never reach window 1.
    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            drop_now[lane] = armed & taking_part[lane] & ~dropped[lane] & ~(&complete[lane])
                           & (~lane_present[lane]
                              | (sample_valid[lane] & sample_strobe[lane] & strobe_seen[lane]
                                 & ~(&opened[lane])));
        end
    end

    // WINDOW STATE
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            opened      <= '0;
            filling     <= '0;
            taken       <= '0;
            written     <= '0;
            complete    <= '0;
            strobe_seen <= '0;
        end else if (&finished) begin
            opened      <= '0;
            filling     <= '0;
            taken       <= '0;
            written     <= '0;
            complete    <= '0;
            strobe_seen <= '0;
        end else begin
            for (int lane = 0; lane < 4; lane++) begin
                if (sample_valid[lane] && sample_strobe[lane]) begin
                    strobe_seen[lane] <= 1'b1;
                end
                for (int s = 0; s < 2; s++) begin
                    if (window_first[lane][s]) begin
                        opened[lane][s]  <= 1'b1;
                        filling[lane][s] <= 1'b1;
                    end else if (window_write[lane][s] && taken[lane][s] == 10'd1023) begin
                        filling[lane][s] <= 1'b0;
                    end
                    if (window_write[lane][s]) begin
                        taken[lane][s] <= taken[lane][s] + 10'd1;
                    end
                    if (write[lane][s]) begin
                        written[lane][s] <= written[lane][s] + 10'd1;
                        if (written[lane][s] == 10'd1023) begin
                            complete[lane][s] <= 1'b1;
                        end
                    end
                end
            end
        end
    end

    // PARTICIPATION
    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            finished[lane] = ~taking_part[lane] | dropped[lane] | (&complete[lane]);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed       <= 1'b0;
            done        <= 1'b0;
            taking_part <= 4'd0;
            dropped     <= 4'd0;
        end else begin
            done <= 1'b0;
            if (arm) begin
                armed       <= 1'b1;
                taking_part <= lane_present;
                dropped     <= 4'd0;
            end else if (armed) begin
                dropped <= dropped | drop_now;
                if (&finished) begin
                    armed <= 1'b0;
                    done  <= 1'b1;
                end
            end
        end
    end

    assign left_out = ~taking_part | dropped;

    // MEMORY WRITES
    always_comb begin
        for (int lane = 0; lane < 4; lane++) begin
            for (int s = 0; s < 2; s++) begin
                write[lane][s]    = derot_write[lane][s] & ~dropped[lane];
                cap_men[lane][s]  = write[lane][s];
                cap_wen[lane][s]  = write[lane][s];
                cap_addr[lane][s] = {9{write[lane][s]}} & written[lane][s][8:0];
                cap_din[lane][s]  = {64{write[lane][s]}}
                                  & {derot_re[lane], derot_im[lane], derot_re[lane], derot_im[lane]};
                cap_bm[lane][s]   = {{32{write[lane][s] & written[lane][s][9]}},
                                     {32{write[lane][s] & ~written[lane][s][9]}}};
            end
        end
    end

    assign capture_write = |write;

    // CAPTURE CYCLES
    always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            capt_cycle <= '0;
        end else begin
            for (int lane = 0; lane < 4; lane++) begin
                if (write[lane][0] && written[lane][0] == 10'd0) begin
                    capt_cycle[lane] <= cycle_count;
                end
            end
        end
    end

endmodule
