// Elastic buffer read side with strobe alignment and lane presence.
module lane_align (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [3:0]       wr_gray,
    input  logic [7:0][24:0] entries,
    input  logic             rx_overflow,
    input  logic [5:0]       lane_offset,
    input  logic [18:0]      frame_len,
    output logic [3:0]       rd_gray,
    output logic             lane_hold,
    output logic             sample_valid,
    output logic             sample_strobe,
    output logic [19:0]      sample_index,
    output logic [11:0]      sample_re,
    output logic [11:0]      sample_im,
    output logic             present,
    output logic             overflow
);

    logic [3:0]  wr_gray_sync;
    logic [3:0]  rd_bin;
    logic [3:0]  rd_bin_next;
    logic        read;
    logic [1:0]  recent_reads;
    logic [24:0] entry;
    logic        entry_strobe;
    logic [19:0] since_strobe;      // samples read after the last strobe sample
    logic [19:0] since_next;
    logic [19:0] timeout_limit;
    logic        timed_out;
    logic        present_next;
    logic        moved;             // pointer has moved since the last reset or flush
    logic [3:0]  quiet_cycles;
    logic        stall;
    logic [5:0]  hold_cycles;
    logic        overflow_sync;

    // WRITE POINTER SYNCHRONISER
    for (genvar i = 0; i < 4; i++) begin : g_wr_sync
        sync_2ff u_sync (
            .clk   (clk),
            .rst_n (rst_n),
            .d     (wr_gray[i]),
            .q     (wr_gray_sync[i])
        );
    end

    // READ DECISION
    // Reads are kept three cycles apart because the derotator shares one multiplier over three cycles.
    // Samples arrive every 3.8 cycles on average, so the buffer still drains.
    assign read         = (wr_gray_sync != rd_gray) & ~lane_hold & ~(|recent_reads);
    assign rd_bin_next  = rd_bin + 4'd1;
    assign entry        = entries[rd_bin[2:0]];
    assign entry_strobe = entry[24];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            recent_reads <= 2'b00;
        end else begin
            recent_reads <= {recent_reads[0], read};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_bin  <= 4'd0;
            rd_gray <= 4'd0;
        end else if (stall) begin
            rd_bin  <= 4'd0;
            rd_gray <= 4'd0;
        end else if (read) begin
            rd_bin  <= rd_bin_next;
            rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
        end
    end

    // STALL DETECTION
    // A stall counts only after the pointer has moved, so a lane whose clock never ran is not flushed over and over.
    assign stall = moved & ~read & (quiet_cycles == 4'd15);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            moved        <= 1'b0;
            quiet_cycles <= 4'd0;
        end else if (stall) begin
            moved        <= 1'b0;
            quiet_cycles <= 4'd0;
        end else if (read) begin
            moved        <= 1'b1;
            quiet_cycles <= 4'd0;
        end else if (moved) begin
            quiet_cycles <= quiet_cycles + 4'd1;
        end
    end

    // FLUSH HOLD
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_hold   <= 1'b0;
            hold_cycles <= 6'd0;
        end else if (stall) begin
            lane_hold   <= 1'b1;
            hold_cycles <= 6'd0;
        end else if (lane_hold) begin
            hold_cycles <= hold_cycles + 6'd1;
            if (hold_cycles == 6'd63) begin
                lane_hold <= 1'b0;
            end
        end
    end

    // PRESENCE
    assign since_next    = since_strobe + 20'd1;
    assign timeout_limit = {1'b0, frame_len} + 20'd1024;
    assign timed_out     = since_next >= timeout_limit;

    always_comb begin
        present_next = present;
        if (stall) begin
            present_next = 1'b0;
        end else if (read && entry_strobe) begin
            present_next = 1'b1;
        end else if (read && timed_out) begin
            present_next = 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            present      <= 1'b0;
            sample_valid <= 1'b0;
        end else begin
            present      <= present_next;
            sample_valid <= read & present_next;
        end
    end

    // ALIGNED INDEX
    always_ff @(posedge clk) begin
        if (read) begin
            sample_strobe <= entry_strobe;
            sample_re     <= entry[23:12];
            sample_im     <= entry[11:0];
            if (entry_strobe) begin
                sample_index <= {{14{lane_offset[5]}}, lane_offset};
                since_strobe <= 20'd0;
            end else begin
                sample_index <= sample_index + 20'd1;
                if (present) begin
                    since_strobe <= since_next;
                end
            end
        end
    end

    // OVERFLOW FLAG
    sync_2ff u_overflow_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (rx_overflow),
        .q     (overflow_sync)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            overflow <= 1'b0;
        end else if (overflow_sync) begin
            overflow <= 1'b1;
        end
    end

endmodule
