include = "signoff/grenadine_ftr.limits.toml"
design = "design.json"
patience = 4

[vars]
stage = "final"
flow = "build/flow"

[files]
synth = "$flow/synth.v"
odb = "$flow/$stage.odb"
gds = "$flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and lockup latches are stitched after placement; the RTL declares the scan ports and ties scan_out low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, one at each change of clock or clock edge, transparent while the next flop's clock is low"

[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[22]", "hwdata[23]", "hwdata[30]", "hwdata[31]"]
reason = "NONSEQ and SEQ transfers are served alike, so only htrans[1] is read, and no writable register field holds bits 22, 23, 30 or 31 of the write data"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_lockup_*", "scan_out"]
reason = "scan path only: a lockup latch feeds nothing but the next flop's scan input, which the scan enable deselects outside shift, and scan_out is read by the tester in shift alone; the chains are stitched by location, so their clock changes fall on other registers in each layout"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane_align.rd_gray", "g_lane[*].u_lane_rx.overflow", "g_lane[*].u_lane_rx.wr_gray", "u_reg_bridge.request_rd_bin[2]", "u_reg_bridge.request_rd_gray", "u_reg_bridge.request_wr_bin[2]", "u_reg_bridge.request_wr_gray", "u_reg_bridge.response_rd_bin[2]", "u_reg_bridge.response_rd_gray", "u_reg_bridge.response_wr_bin[2]", "u_reg_bridge.response_wr_gray"]
reason = "Gray pointers of the lane elastic buffers and the register-port FIFOs, and the sticky overflow bit; a pointer's top binary bit equals its top Gray bit and synthesis keeps one register for both"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1", "u_reg_bridge.u_core_port_reset_sync.stage1", "u_reg_bridge.u_hclk_port_reset_sync.stage1"]
modes = ["func"]
reason = "the board reset is asserted and released on the clock edges of the core and of each register-port side"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["g_lane[*].u_lane_reset_sync.stage1", "g_lane[*].u_lane_reset_sync.stage2"]
modes = ["func"]
reason = "a lane clock can stop, so the lane reset asserts at once and releases on the lane clock"

[[crossing]]
scheme = "reset"
from = ["g_lane[*].u_lane_align.lane_hold", "u_reg_bridge.hresetn_registered"]
modes = ["func"]
reason = "the core holds an absent lane in reset through its lane synchroniser; the registered hresetn reaches the core side of the register port through its synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.request_entries"]
reason = "request FIFO words, read by the core only below the synchronised Gray write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.response_entries"]
reason = "response FIFO words, read by the hclk side only below the synchronised Gray write pointer"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_lane_rx.entries"]
reason = "elastic buffer words, read by the core only below the synchronised Gray write pointer"

[[rebuilt]]
committed = "views/grenadine_ftr.lef"
built = "$flow/views/grenadine_ftr.lef"

[[rebuilt]]
committed = "views/grenadine_ftr_func_slow.lib"
built = "$flow/views/grenadine_ftr_func_slow.lib"

[[rebuilt]]
committed = "views/grenadine_ftr_func_typ.lib"
built = "$flow/views/grenadine_ftr_func_typ.lib"

[[rebuilt]]
committed = "views/grenadine_ftr_func_fast.lib"
built = "$flow/views/grenadine_ftr_func_fast.lib"

[[rebuilt]]
committed = "views/grenadine_ftr_shift_slow.lib"
built = "$flow/views/grenadine_ftr_shift_slow.lib"

[[rebuilt]]
committed = "views/grenadine_ftr_shift_fast.lib"
built = "$flow/views/grenadine_ftr_shift_fast.lib"
