// Lane receiver capturing the DDR samples into the write side of the elastic buffer.
module lane_rx (
    input  logic             rx_clk,
    input  logic             rst_n,
    input  logic [11:0]      lane_iq,
    input  logic             lane_strobe,
    input  logic [3:0]       rd_gray,
    output logic [3:0]       wr_gray,
    output logic [7:0][24:0] entries,
    output logic             overflow
);

    logic        rx_clk_n;
    logic [11:0] i_capture;
    logic [11:0] q_capture;
    logic        strobe_capture;
    logic        primed;            // capture registers hold a complete sample
    logic [3:0]  wr_bin;
    logic [3:0]  wr_bin_next;
    logic [3:0]  rd_gray_sync;
    logic        full;
    logic        push;

    // PIN CAPTURE
    // IHP has no falling-edge flop, so Q is taken by rising-edge flops on the inverted lane clock.
    assign rx_clk_n = ~rx_clk;

    always_ff @(posedge rx_clk) begin
        i_capture <= lane_iq;
    end

    always_ff @(posedge rx_clk_n) begin
        q_capture <= lane_iq;
    end

    always_ff @(posedge rx_clk or negedge rst_n) begin
        if (!rst_n) begin
            strobe_capture <= 1'b0;
            primed         <= 1'b0;
        end else begin
            strobe_capture <= lane_strobe;
            primed         <= 1'b1;
        end
    end

    // READ POINTER SYNCHRONISER
    for (genvar i = 0; i < 4; i++) begin : g_rd_sync
        sync_2ff u_sync (
            .clk   (rx_clk),
            .rst_n (rst_n),
            .d     (rd_gray[i]),
            .q     (rd_gray_sync[i])
        );
    end

    // WRITE SIDE
    assign full        = wr_gray == {~rd_gray_sync[3:2], rd_gray_sync[1:0]};
    assign push        = primed & ~full;
    assign wr_bin_next = wr_bin + 4'd1;

    always_ff @(posedge rx_clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_bin   <= 4'd0;
            wr_gray  <= 4'd0;
            overflow <= 1'b0;
        end else begin
            if (push) begin
                wr_bin  <= wr_bin_next;
                wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
            end
            if (primed && full) begin
                overflow <= 1'b1;
            end
        end
    end

    // BUFFER STORAGE
    always_ff @(posedge rx_clk) begin
        if (push) begin
            entries[wr_bin[2:0]] <= {strobe_capture, i_capture, q_capture};
        end
    end

endmodule
