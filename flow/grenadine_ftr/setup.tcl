# KIT
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set capture_master RM_IHPSG13_1P_512x64_c2_bm_bist
set comb_master RM_IHPSG13_2P_512x32_c2_bm_bist
set macro_masters [list $capture_master $comb_master]

# THREADS
# Results repeat exactly only at a fixed thread count. Detailed routing and
# extraction take 14 of the machine's 15 cores, and the other stages 8.
set flow_threads 8
set route_threads 14

# Liberty by corner: standard cells first, then each macro's view.
set corners {slow fast}
set corner_libs(slow) [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set corner_libs(fast) [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
set corner_libs(typ) [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach master $macro_masters {
    lappend corner_libs(slow) $sram_dir/lib/${master}_slow_1p08V_125C.lib
    lappend corner_libs(fast) $sram_dir/lib/${master}_fast_1p32V_m55C.lib
    lappend corner_libs(typ) $sram_dir/lib/${master}_typ_1p20V_25C.lib
}

# SYNTHESIS
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set abc_driver sg13g2_buf_4
set abc_load_ff 20

# SCAN
set scan_masters {sg13g2_sdfrbpq_1 sg13g2_sdfrbp_1 sg13g2_sdfbbp_1}
set scan_chains 8
set scan_twin {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbp_1 sg13g2_sdfrbp_1}
set scan_band_height 50

# OUTLINE
# The die is the bounding box of the L, and the notch is the search block's.
set die_box {0 0 2550 2140}
set notch_box {1750 1440 2550 2140}
set site CoreSite
set routing_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set all_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}

# MACROS
# Capture memories are found by lane and symbol, comb memories by index.
set capture_pattern {g_cap\[([0-3])\]\.g_sym\[([01])\]}
set comb_pattern {g_comb\[([01])\]}
set macro_halo 10
set strip_width 30

# MX puts the pin edge on top, so each lane's two memories face across its channel.
set capture_place(0,0) {30 380 MX}
set capture_place(0,1) {30 671.34 R0}
set capture_place(1,0) {30 882.68 MX}
set capture_place(1,1) {30 1174.02 R0}
set capture_place(3,0) {1735.52 380 MX}
set capture_place(3,1) {1735.52 671.34 R0}
set capture_place(2,0) {1735.52 882.68 MX}
set capture_place(2,1) {1735.52 1174.02 R0}
set comb_place(1) {470 1490 MX}
set comb_place(0) {470 1899.77 R0}

# REGIONS
# Each macro box plus its halo must lie inside one of these. The columns end at
# 1,375.36 um, where the halo of the upper capture memories ends, so the
# register and estimator blocks start there.
set macro_regions {
    west_column {20 370 824.5 1375.36}
    east_column {1725.5 370 2530 1375.36}
    comb_column {460 1480 1165.5 2140}
}

# A lane's domain is its receiver and its reset synchroniser, found by instance
# path with the lane number in either place.
set lane_pattern {(^|\.)(g_lane\[%d\]\.(u_lane_rx|u_lane_reset_sync)|u_lane_rx\[%d\])\.}

# Lane fences start at the south edge and reach this far up.
set fence_height 100
set fence_density 0.55
set fence_gap 10

# PINS
# Each group is a list of port patterns, an edge and a span along it in um.
# Ports are spread evenly over the span in pattern order, buses by index.
# Lane pins sit under their own column and the clock, reset and test pins under the spine.
set pin_groups {
    lane0 {{rx_clk0 lane0_*} south {120 400}}
    lane1 {{rx_clk1 lane1_*} south {450 730}}
    lane2 {{rx_clk2 lane2_*} south {1820 2100}}
    lane3 {{rx_clk3 lane3_*} south {2160 2440}}
    spine {{scan_in* test_mode core_clk core_rst_n scan_en scan_out*} south {1150 1400}}
    ahb {{hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hrdata* hreadyout hresp} west {1390 2130}}
    handoff {{ssb_*} notch_south {1760 2050}}
    report {{rpt_*} notch_west {1450 1740}}
}
set pin_layer(south) Metal2
set pin_layer(notch_south) Metal2
set pin_layer(west) Metal3
set pin_layer(notch_west) Metal3

# POWER GRID
set pdn_followpin_width 0.44
set pdn_tm1_width 2.2
set pdn_tm1_pitch 75.6
set pdn_tm1_offset 13.6
set pdn_macro_m5_width 2.0
set pdn_macro_m5_pitch 20.0
set pdn_macro_m5_clear 15.0

# PARASITIC ESTIMATES
# Layer resistance and capacitance per um at nominal wires. The kit's table
# gives Metal5 0.086 fF/um, under half of what extraction gives: fitted over
# r28's 21,000 routed nets of 50 um and more, Metal5 took 0.19 fF/um, and
# Metal3 and Metal4 came within 3% of the table. With the kit's figure the
# global route put 697 nets, mostly on Metal5, at under half their extracted
# capacitance, among them a comb update operand (0.10 pF estimated, 0.25 pF
# extracted at the slow corner). Metal2 fits 30% under the table but keeps
# it, because the router's lengths of short nets run long. Each corner takes
# the extraction's factor.
set estimate_layer_rc {
    Metal2 2.53519E-03 1.69121E-04
    Metal3 1.54329E-03 1.82832E-04
    Metal4 6.31424E-04 1.66454E-04
    Metal5 6.84051E-04 1.93E-04
}
set estimate_cap_factor(slow) 1.12
set estimate_cap_factor(fast) 0.88

# PLACEMENT
set place_density 0.62
set tie_group 8
set tie_square 40
set setup_margin 0.05
set utilization_target 53
set utilization_tolerance 2
