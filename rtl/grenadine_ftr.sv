// TRS fine-timing refiner top level.
module grenadine_ftr #(
    parameter int BUTTERFLIES = 1
) (
    // LANES
    input  logic        rx_clk0,
    input  logic [11:0] lane0_iq,
    input  logic        lane0_strobe,
    input  logic        rx_clk1,
    input  logic [11:0] lane1_iq,
    input  logic        lane1_strobe,
    input  logic        rx_clk2,
    input  logic [11:0] lane2_iq,
    input  logic        lane2_strobe,
    input  logic        rx_clk3,
    input  logic [11:0] lane3_iq,
    input  logic        lane3_strobe,

    // CORE CLOCK AND RESET
    input  logic        core_clk,
    input  logic        core_rst_n,

    // TEST
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out,

    // AHB-LITE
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

    // SSB HANDOFF
    input  logic        ssb_valid,
    output logic        ssb_ready,
    input  logic [9:0]  ssb_cell_id,
    input  logic [4:0]  ssb_slot,
    input  logic [18:0] ssb_slot_start,
    input  logic [15:0] ssb_freq,

    // REPORT
    output logic        rpt_valid,
    input  logic        rpt_ready,
    output logic [15:0] rpt_timing,
    output logic [23:0] rpt_freq,
    output logic [7:0]  rpt_status
);

    // Scan chains are stitched after placement and replace these ties.
    assign scan_out = 8'd0;

endmodule
