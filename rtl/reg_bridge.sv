// Register port bridge with the request and response FIFOs between hclk and the core.
module reg_bridge (
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        core_clk,
    input  logic        core_rst_n_pin,
    input  logic        test_mode,
    output logic        port_ready,
    input  logic        req_push,
    input  logic        req_write,
    input  logic [9:0]  req_addr,
    input  logic [31:0] req_wdata,
    output logic        req_full,
    output logic        req_last,
    output logic        rsp_valid,
    output logic        rsp_error,
    output logic [31:0] rsp_rdata,
    input  logic        rsp_pop,
    output logic        cmd_valid,
    output logic        cmd_write,
    output logic [9:0]  cmd_addr,
    output logic [31:0] cmd_wdata,
    input  logic        reply_valid,
    input  logic        reply_error,
    input  logic [31:0] reply_rdata
);

    logic             core_alive_hclk;
    logic [1:0]       hresetn_delay;
    logic             hresetn_stretched;
    logic             hclk_port_rst_n;
    logic             hresetn_registered;

    logic             core_port_rst_n;
    logic             core_running;
    logic [3:0]       core_reset_delay;
    logic             pointer_rst_n;

    logic [3:0][42:0] request_entries;
    logic [2:0]       request_wr_bin;
    logic [2:0]       request_wr_gray;
    logic [2:0]       request_rd_bin;
    logic [2:0]       request_rd_gray;
    logic [2:0]       request_wr_sync;
    logic [2:0]       request_rd_sync;
    logic [2:0]       request_rd_sync_bin;
    logic [2:0]       request_level;
    logic [42:0]      request_head;

    logic [3:0][32:0] response_entries;
    logic [2:0]       response_wr_bin;
    logic [2:0]       response_wr_gray;
    logic [2:0]       response_rd_bin;
    logic [2:0]       response_rd_gray;
    logic [2:0]       response_wr_sync;
    logic [2:0]       response_rd_sync;
    logic [32:0]      response_head;

    logic             pop_request;
    logic             push_response;
    logic             response_full;
    logic             waiting;        // a read command waits for its reply

    // HCLK SIDE RESET
    // hresetn stops the front end at once but clears these FIFO pointers two hclk edges later.
    // The core side has stopped popping by then and cannot mistake the jump to zero for new entries.
    // Release follows hresetn directly to serve a transfer in the first cycle after reset.
    reset_sync #(
        .ASYNC_ASSERT (1'b0)
    ) u_hclk_port_reset_sync (
        .clk       (hclk),
        .rst_in_n  (core_rst_n_pin),
        .test_mode (test_mode),
        .rst_out_n (core_alive_hclk)
    );

    always_ff @(posedge hclk) begin
        hresetn_delay <= {hresetn_delay[0], hresetn};
    end

    assign hresetn_stretched = test_mode ? hresetn : hresetn | (|hresetn_delay);
    assign hclk_port_rst_n   = hresetn_stretched & core_alive_hclk;
    assign port_ready        = hclk_port_rst_n & hresetn;

    // CORE SIDE RESET
    // hresetn is an hclk input with a 10 ns budget, so it crosses to the core from an hclk
    // register rather than from the pin. The crossing bound then starts at a clock edge.
    // That register is a scan flop, so test mode keeps it off the reset while shifting.
    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            hresetn_registered <= 1'b0;
        end else begin
            hresetn_registered <= 1'b1;
        end
    end

    // Pops and pushes stop at once and the pointers clear four core cycles later.
    // The hclk side is in reset by then and cannot take the jump to zero for a response.
    reset_sync #(
        .ASYNC_ASSERT (1'b0)
    ) u_core_port_reset_sync (
        .clk       (core_clk),
        .rst_in_n  ((test_mode | hresetn_registered) & core_rst_n_pin),
        .test_mode (test_mode),
        .rst_out_n (core_port_rst_n)
    );

    always_ff @(posedge core_clk or negedge core_port_rst_n) begin
        if (!core_port_rst_n) begin
            core_running <= 1'b0;
        end else begin
            core_running <= 1'b1;
        end
    end

    always_ff @(posedge core_clk) begin
        core_reset_delay <= {core_reset_delay[2:0], core_running};
    end

    assign pointer_rst_n = test_mode ? core_port_rst_n : core_running | (|core_reset_delay);

    // REQUEST FIFO WRITE SIDE
    for (genvar i = 0; i < 3; i++) begin : g_request_rd_sync
        sync_2ff u_sync (
            .clk   (hclk),
            .rst_n (hclk_port_rst_n),
            .d     (request_rd_gray[i]),
            .q     (request_rd_sync[i])
        );
    end

    assign request_rd_sync_bin = {request_rd_sync[2],
                                  request_rd_sync[2] ^ request_rd_sync[1],
                                  request_rd_sync[2] ^ request_rd_sync[1] ^ request_rd_sync[0]};
    assign request_level       = request_wr_bin - request_rd_sync_bin;
    assign req_full            = request_level[2];
    assign req_last            = request_level == 3'd3;

    always_ff @(posedge hclk or negedge hclk_port_rst_n) begin
        if (!hclk_port_rst_n) begin
            request_wr_bin  <= 3'd0;
            request_wr_gray <= 3'd0;
        end else if (req_push && !req_full) begin
            request_wr_bin  <= request_wr_bin + 3'd1;
            request_wr_gray <= (request_wr_bin + 3'd1) ^ ((request_wr_bin + 3'd1) >> 1);
        end
    end

    always_ff @(posedge hclk) begin
        if (req_push && !req_full) begin
            request_entries[request_wr_bin[1:0]] <= {req_write, req_addr, req_wdata};
        end
    end

    // REQUEST FIFO READ SIDE
    for (genvar i = 0; i < 3; i++) begin : g_request_wr_sync
        sync_2ff u_sync (
            .clk   (core_clk),
            .rst_n (pointer_rst_n),
            .d     (request_wr_gray[i]),
            .q     (request_wr_sync[i])
        );
    end

    assign request_head = request_entries[request_rd_bin[1:0]];
    assign pop_request  = core_running & (request_wr_sync != request_rd_gray) & ~waiting & ~response_full;

    always_ff @(posedge core_clk or negedge pointer_rst_n) begin
        if (!pointer_rst_n) begin
            request_rd_bin  <= 3'd0;
            request_rd_gray <= 3'd0;
        end else if (pop_request) begin
            request_rd_bin  <= request_rd_bin + 3'd1;
            request_rd_gray <= (request_rd_bin + 3'd1) ^ ((request_rd_bin + 3'd1) >> 1);
        end
    end

    // COMMAND REGISTERS
    always_ff @(posedge core_clk or negedge core_port_rst_n) begin
        if (!core_port_rst_n) begin
            cmd_valid <= 1'b0;
            waiting   <= 1'b0;
        end else begin
            cmd_valid <= pop_request;
            if (pop_request && !request_head[42]) begin
                waiting <= 1'b1;
            end else if (push_response) begin
                waiting <= 1'b0;
            end
        end
    end

    always_ff @(posedge core_clk) begin
        if (pop_request) begin
            cmd_write <= request_head[42];
            cmd_addr  <= request_head[41:32];
            cmd_wdata <= request_head[31:0];
        end
    end

    // RESPONSE FIFO WRITE SIDE
    for (genvar i = 0; i < 3; i++) begin : g_response_rd_sync
        sync_2ff u_sync (
            .clk   (core_clk),
            .rst_n (pointer_rst_n),
            .d     (response_rd_gray[i]),
            .q     (response_rd_sync[i])
        );
    end

    assign response_full = response_wr_gray == {~response_rd_sync[2:1], response_rd_sync[0]};
    assign push_response = core_running & waiting & reply_valid;

    always_ff @(posedge core_clk or negedge pointer_rst_n) begin
        if (!pointer_rst_n) begin
            response_wr_bin  <= 3'd0;
            response_wr_gray <= 3'd0;
        end else if (push_response) begin
            response_wr_bin  <= response_wr_bin + 3'd1;
            response_wr_gray <= (response_wr_bin + 3'd1) ^ ((response_wr_bin + 3'd1) >> 1);
        end
    end

    always_ff @(posedge core_clk) begin
        if (push_response) begin
            response_entries[response_wr_bin[1:0]] <= {reply_error, reply_rdata};
        end
    end

    // RESPONSE FIFO READ SIDE
    for (genvar i = 0; i < 3; i++) begin : g_response_wr_sync
        sync_2ff u_sync (
            .clk   (hclk),
            .rst_n (hclk_port_rst_n),
            .d     (response_wr_gray[i]),
            .q     (response_wr_sync[i])
        );
    end

    assign response_head = response_entries[response_rd_bin[1:0]];
    assign rsp_valid     = response_wr_sync != response_rd_gray;
    assign rsp_error     = response_head[32];
    assign rsp_rdata     = response_head[31:0];

    always_ff @(posedge hclk or negedge hclk_port_rst_n) begin
        if (!hclk_port_rst_n) begin
            response_rd_bin  <= 3'd0;
            response_rd_gray <= 3'd0;
        end else if (rsp_pop) begin
            response_rd_bin  <= response_rd_bin + 3'd1;
            response_rd_gray <= (response_rd_bin + 3'd1) ^ ((response_rd_bin + 3'd1) >> 1);
        end
    end

endmodule
