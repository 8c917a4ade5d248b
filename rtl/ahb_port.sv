// AHB-Lite slave front end of the register port with posted writes.
module ahb_port (
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        hsel,
    input  logic [11:0] haddr,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [31:0] hwdata,
    input  logic        hready,
    output logic [31:0] hrdata,
    output logic        hreadyout,
    output logic        hresp,
    input  logic        port_ready,
    output logic        req_push,
    output logic        req_write,
    output logic [9:0]  req_addr,
    output logic [31:0] req_wdata,
    input  logic        req_full,
    input  logic        req_last,
    input  logic        rsp_valid,
    input  logic        rsp_error,
    input  logic [31:0] rsp_rdata,
    output logic        rsp_pop
);

    typedef enum logic [2:0] {
        IDLE,
        WRITE,
        READ_REQUEST,
        READ_WAIT,
        ERROR_FIRST,
        ERROR_SECOND
    } state_t;

    state_t      state;
    state_t      state_next;
    logic        hreadyout_next;
    logic        hresp_next;
    logic        address_ok;
    logic        accept;
    logic        write_room;
    logic [9:0]  address;
    logic [9:0]  address_next;
    logic        write_next;
    logic        is_write;

    // ADDRESS MAP
    // The map is checked here so that an unmapped access never makes a round trip to the core.
    always_comb begin
        case (haddr[11:2]) inside
            [10'd0 : 10'd13],
            [10'd16 : 10'd21],
            [10'd24 : 10'd29]: address_ok = 1'b1;
            default:           address_ok = 1'b0;
        endcase
    end

    // PUSH AND POP
    assign accept    = hsel & hready & htrans[1] & hreadyout;
    assign req_write = is_write;
    assign req_addr  = address;
    assign req_wdata = hwdata;
    assign req_push  = port_ready & ((state == WRITE & hreadyout) | (state == READ_REQUEST & ~req_full));
    assign rsp_pop   = port_ready & (state == READ_WAIT) & rsp_valid;

    // A write accepted in the cycle that completes an earlier write sees that push too.
    assign write_room = req_push ? ~req_last & ~req_full : ~req_full;

    // NEXT STATE
    always_comb begin
        state_next     = state;
        hreadyout_next = hreadyout;
        hresp_next     = hresp;
        address_next   = address;
        write_next     = is_write;

        case (state)
            WRITE: begin
                if (!hreadyout) begin
                    if (!port_ready) begin
                        state_next     = ERROR_FIRST;
                        hreadyout_next = 1'b0;
                        hresp_next     = 1'b1;
                    end else begin
                        hreadyout_next = ~req_full;
                    end
                end
            end

            READ_REQUEST: begin
                if (!port_ready) begin
                    state_next = ERROR_FIRST;
                    hresp_next = 1'b1;
                end else if (!req_full) begin
                    state_next = READ_WAIT;
                end
            end

            READ_WAIT: begin
                if (!port_ready) begin
                    state_next = ERROR_FIRST;
                    hresp_next = 1'b1;
                end else if (rsp_valid && rsp_error) begin
                    state_next = ERROR_FIRST;
                    hresp_next = 1'b1;
                end else if (rsp_valid) begin
                    state_next     = IDLE;
                    hreadyout_next = 1'b1;
                end
            end

            ERROR_FIRST: begin
                state_next     = ERROR_SECOND;
                hreadyout_next = 1'b1;
                hresp_next     = 1'b1;
            end

            default: begin
            end
        endcase

        // ADDRESS PHASE
        if (hreadyout) begin
            state_next     = IDLE;
            hreadyout_next = 1'b1;
            hresp_next     = 1'b0;
            if (accept) begin
                address_next = haddr[11:2];
                write_next   = hwrite;
                if (!port_ready || !address_ok || hsize != 3'b010 || haddr[1:0] != 2'b00) begin
                    state_next     = ERROR_FIRST;
                    hreadyout_next = 1'b0;
                    hresp_next     = 1'b1;
                end else if (hwrite) begin
                    state_next     = WRITE;
                    hreadyout_next = write_room;
                end else begin
                    state_next     = READ_REQUEST;
                    hreadyout_next = 1'b0;
                end
            end
        end
    end

    // STATE REGISTERS
    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            state     <= IDLE;
            hreadyout <= 1'b1;
            hresp     <= 1'b0;
            is_write  <= 1'b0;
            address   <= 10'd0;
        end else begin
            state     <= state_next;
            hreadyout <= hreadyout_next;
            hresp     <= hresp_next;
            is_write  <= write_next;
            address   <= address_next;
        end
    end

    // READ DATA
    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            hrdata <= 32'd0;
        end else if (rsp_pop && !rsp_error) begin
            hrdata <= rsp_rdata;
        end
    end

endmodule
