// Register file of the refiner with the comb readback path.
module reg_file (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 cmd_valid,
    input  logic                 cmd_write,
    input  logic [9:0]           cmd_addr,
    input  logic [31:0]          cmd_wdata,
    output logic                 reply_valid,
    output logic                 reply_error,
    output logic [31:0]          reply_rdata,
    output logic [1:0]           comb_b_men,
    output logic [1:0]           comb_b_wen,
    output logic [1:0][8:0]      comb_b_addr,
    output logic [1:0][31:0]     comb_b_din,
    input  logic [1:0][31:0]     comb_b_rdata,
    output logic                 enable,
    output logic                 clear,
    output logic [2:0]           alpha,
    output logic [8:0]           tones,
    output logic [9:0]           tone_base,
    output logic [11:0]          seq_start,
    output logic [3:0]           sym0_l,
    output logic [3:0]           sym1_l,
    output logic [4:0]           slot_delta,
    output logic [18:0]          win0,
    output logic [18:0]          win1,
    output logic [18:0]          frame_len,
    output logic [4:0]           edge_shift,
    output logic [7:0]           edge_window,
    output logic [15:0]          freq_gain,
    output logic [3:0][5:0]      lane_offset,
    input  logic                 busy,
    input  logic                 report_waiting,
    input  logic [3:0]           lane_present,
    input  logic [3:0]           load_pending,
    input  logic                 freq_reload,
    input  logic [3:0]           lane_overflow,
    input  logic [31:0]          occasions,
    input  logic [15:0]          last_timing,
    input  logic [23:0]          last_freq,
    input  logic [7:0]           last_status,
    input  logic [23:0]          freq,
    input  logic [31:0]          cycles_last,
    input  logic [3:0][31:0]     capt_cycle
);

    // WORD ADDRESSES
    localparam logic [9:0] ADDR_ID          = 10'd0;
    localparam logic [9:0] ADDR_CTRL        = 10'd1;
    localparam logic [9:0] ADDR_STATUS      = 10'd2;
    localparam logic [9:0] ADDR_ALPHA       = 10'd3;
    localparam logic [9:0] ADDR_TONES       = 10'd4;
    localparam logic [9:0] ADDR_TONE_BASE   = 10'd5;
    localparam logic [9:0] ADDR_SEQ_START   = 10'd6;
    localparam logic [9:0] ADDR_SYMBOLS     = 10'd7;
    localparam logic [9:0] ADDR_WIN0        = 10'd8;
    localparam logic [9:0] ADDR_WIN1        = 10'd9;
    localparam logic [9:0] ADDR_FRAME_LEN   = 10'd10;
    localparam logic [9:0] ADDR_EDGE        = 10'd11;
    localparam logic [9:0] ADDR_FREQ_GAIN   = 10'd12;
    localparam logic [9:0] ADDR_LANE_OFFSET = 10'd13;
    localparam logic [9:0] ADDR_OCCASIONS   = 10'd16;
    localparam logic [9:0] ADDR_LAST_TIMING = 10'd17;
    localparam logic [9:0] ADDR_LAST_FREQ   = 10'd18;
    localparam logic [9:0] ADDR_LAST_STATUS = 10'd19;
    localparam logic [9:0] ADDR_FREQ        = 10'd20;
    localparam logic [9:0] ADDR_CYCLES_LAST = 10'd21;
    localparam logic [9:0] ADDR_CAPT_CYCLE0 = 10'd24;
    localparam logic [9:0] ADDR_CAPT_CYCLE1 = 10'd25;
    localparam logic [9:0] ADDR_CAPT_CYCLE2 = 10'd26;
    localparam logic [9:0] ADDR_CAPT_CYCLE3 = 10'd27;
    localparam logic [9:0] ADDR_COMB_SEL    = 10'd28;
    localparam logic [9:0] ADDR_COMB_DATA   = 10'd29;

    logic        write_command;
    logic        read_command;
    logic        comb_read;
    logic [1:0]  comb_lane;
    logic [7:0]  comb_tone;
    logic [2:0]  comb_pending;      // comb readback in flight, one bit per cycle
    logic [31:0] read_value;

    assign write_command = cmd_valid & cmd_write;
    assign read_command  = cmd_valid & ~cmd_write;
    assign comb_read     = read_command & (cmd_addr == ADDR_COMB_DATA) & ~busy;

    // CONFIGURATION REGISTERS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable      <= 1'b0;
            clear       <= 1'b0;
            alpha       <= 3'd4;
            tones       <= 9'd256;
            tone_base   <= 10'd0;
            seq_start   <= 12'd0;
            sym0_l      <= 4'd4;
            sym1_l      <= 4'd8;
            slot_delta  <= 5'd0;
            win0        <= 19'd0;
            win1        <= 19'd1100;
            frame_len   <= 19'd307200;
            edge_shift  <= 5'd3;
            edge_window <= 8'h20;
            freq_gain   <= 16'd0;
            lane_offset <= '0;
            comb_lane   <= 2'd0;
            comb_tone   <= 8'd0;
        end else begin
            clear <= 1'b0;
            if (write_command) begin
                case (cmd_addr)
                    ADDR_CTRL: begin
                        enable <= cmd_wdata[0];
                        clear  <= cmd_wdata[1];
                    end
                    ADDR_ALPHA: begin
                        alpha <= cmd_wdata[2:0];
                    end
                    ADDR_TONES: begin
                        tones <= cmd_wdata[8:0];
                    end
                    ADDR_TONE_BASE: begin
                        tone_base <= cmd_wdata[9:0];
                    end
                    ADDR_SEQ_START: begin
                        seq_start <= cmd_wdata[11:0];
                    end
                    ADDR_SYMBOLS: begin
                        sym0_l     <= cmd_wdata[3:0];
                        sym1_l     <= cmd_wdata[7:4];
                        slot_delta <= cmd_wdata[12:8];
                    end
                    ADDR_WIN0: begin
                        win0 <= cmd_wdata[18:0];
                    end
                    ADDR_WIN1: begin
                        win1 <= cmd_wdata[18:0];
                    end
                    ADDR_FRAME_LEN: begin
                        frame_len <= cmd_wdata[18:0];
                    end
                    ADDR_EDGE: begin
                        edge_shift  <= cmd_wdata[4:0];
                        edge_window <= cmd_wdata[15:8];
                    end
                    ADDR_FREQ_GAIN: begin
                        freq_gain <= cmd_wdata[15:0];
                    end
                    ADDR_LANE_OFFSET: begin
                        lane_offset[0] <= cmd_wdata[5:0];
                        lane_offset[1] <= cmd_wdata[13:8];
                        lane_offset[2] <= cmd_wdata[21:16];
                        lane_offset[3] <= cmd_wdata[29:24];
                    end
                    ADDR_COMB_SEL: begin
                        comb_lane <= cmd_wdata[9:8];
                        comb_tone <= cmd_wdata[7:0];
                    end
                    default: begin
                    end
                endcase
            end
        end
    end

    // READ MULTIPLEXER
    always_comb begin
        case (cmd_addr)
            ADDR_ID:          read_value = 32'h4654_5231;
            ADDR_CTRL:        read_value = {31'd0, enable};
            ADDR_STATUS:      read_value = {17'd0, lane_overflow, freq_reload, load_pending, lane_present,
                                            report_waiting, busy};
            ADDR_ALPHA:       read_value = {29'd0, alpha};
            ADDR_TONES:       read_value = {23'd0, tones};
            ADDR_TONE_BASE:   read_value = {22'd0, tone_base};
            ADDR_SEQ_START:   read_value = {20'd0, seq_start};
            ADDR_SYMBOLS:     read_value = {19'd0, slot_delta, sym1_l, sym0_l};
            ADDR_WIN0:        read_value = {13'd0, win0};
            ADDR_WIN1:        read_value = {13'd0, win1};
            ADDR_FRAME_LEN:   read_value = {13'd0, frame_len};
            ADDR_EDGE:        read_value = {16'd0, edge_window, 3'd0, edge_shift};
            ADDR_FREQ_GAIN:   read_value = {16'd0, freq_gain};
            ADDR_LANE_OFFSET: read_value = {2'd0, lane_offset[3], 2'd0, lane_offset[2],
                                            2'd0, lane_offset[1], 2'd0, lane_offset[0]};
            ADDR_OCCASIONS:   read_value = occasions;
            ADDR_LAST_TIMING: read_value = {16'd0, last_timing};
            ADDR_LAST_FREQ:   read_value = {8'd0, last_freq};
            ADDR_LAST_STATUS: read_value = {24'd0, last_status};
            ADDR_FREQ:        read_value = {8'd0, freq};
            ADDR_CYCLES_LAST: read_value = cycles_last;
            ADDR_CAPT_CYCLE0: read_value = capt_cycle[0];
            ADDR_CAPT_CYCLE1: read_value = capt_cycle[1];
            ADDR_CAPT_CYCLE2: read_value = capt_cycle[2];
            ADDR_CAPT_CYCLE3: read_value = capt_cycle[3];
            ADDR_COMB_SEL:    read_value = {22'd0, comb_lane, comb_tone};
            default:          read_value = 32'd0;
        endcase
    end

    // COMB READBACK
    // The comb word is read through port B only while no occasion runs, so no other requester uses the port.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            comb_pending <= 3'd0;
            comb_b_men   <= 2'd0;
            comb_b_addr  <= '0;
        end else begin
            comb_pending   <= {comb_pending[1:0], comb_read};
            comb_b_men[0]  <= comb_read & ~comb_lane[1];
            comb_b_men[1]  <= comb_read & comb_lane[1];
            comb_b_addr[0] <= {comb_lane[0], comb_tone} & {9{comb_read & ~comb_lane[1]}};
            comb_b_addr[1] <= {comb_lane[0], comb_tone} & {9{comb_read & comb_lane[1]}};
        end
    end

    assign comb_b_wen = 2'd0;
    assign comb_b_din = '0;

    // REPLIES
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reply_valid <= 1'b0;
            reply_error <= 1'b0;
        end else begin
            reply_valid <= (read_command & ~comb_read) | comb_pending[2];
            reply_error <= read_command & (cmd_addr == ADDR_COMB_DATA) & busy;
        end
    end

    always_ff @(posedge clk) begin
        if (comb_pending[2]) begin
            reply_rdata <= comb_b_rdata[comb_lane[1]];
        end else if (read_command) begin
            reply_rdata <= read_value;
        end
    end

endmodule
