source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name core_clk -period 8.51 [get_ports core_clk]
create_clock -name hclk -period 20.0 [get_ports hclk]
create_clock -name rx_clk0 -period 32.552 [get_ports rx_clk0]
create_clock -name rx_clk1 -period 32.552 [get_ports rx_clk1]
create_clock -name rx_clk2 -period 32.552 [get_ports rx_clk2]
create_clock -name rx_clk3 -period 32.552 [get_ports rx_clk3]

set_clock_uncertainty -setup 0.256 [get_clocks core_clk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -setup 0.977 [get_clocks rx_clk*]
set_clock_uncertainty -hold 0.05 [all_clocks]

# TEST CONTROLS
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off, so every reset synchroniser drives its own domain.
set_case_analysis 0 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# LANE INPUTS
# Each lane is timed at the pins against its own clock, from the rising and
# from the falling edge.
foreach lane {0 1 2 3} {
    set lane_inputs [get_ports lane${lane}_*]
    set_input_delay -clock rx_clk$lane -max 13.276 $lane_inputs
    set_input_delay -clock rx_clk$lane -min 1.5 $lane_inputs
    set_input_delay -clock rx_clk$lane -clock_fall -max 13.276 -add_delay $lane_inputs
    set_input_delay -clock rx_clk$lane -clock_fall -min 1.5 -add_delay $lane_inputs
}

# AHB-LITE
set ahb_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_outputs [get_ports {hrdata* hreadyout hresp}]
set outside [at_mean_arrival hclk]
set_input_delay {*}$outside -max 10.0 $ahb_inputs
set_input_delay {*}$outside -min 0.0 $ahb_inputs
set_output_delay {*}$outside -max 10.0 $ahb_outputs
set_output_delay {*}$outside -min 0.0 $ahb_outputs

# HANDOFF AND REPORT
set neighbour_inputs [get_ports {ssb_valid ssb_cell_id* ssb_slot* ssb_freq* rpt_ready}]
set neighbour_outputs [get_ports {ssb_ready rpt_valid rpt_timing* rpt_freq* rpt_status*}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 3.4 $neighbour_inputs
set_input_delay {*}$outside -min 0.0 $neighbour_inputs
set_output_delay {*}$outside -max 3.4 $neighbour_outputs
set_output_delay {*}$outside -min 0.0 $neighbour_outputs

# TEST PORTS
set test_inputs [get_ports {test_mode scan_en scan_in*}]
set test_outputs [get_ports {scan_out*}]
set_input_delay {*}$outside -max 4.255 $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max 4.255 $test_outputs
set_output_delay {*}$outside -min 0.0 $test_outputs
# The tester reads scan_out only in shift, where it is timed. A chain can end on
# a lane or hclk flop, whose path to the pin has no phase to core_clk.
set_false_path -to [get_ports scan_out*]

# CORE RESET
# core_rst_n is asynchronous and reaches only reset synchronisers. Its delay
# counts from the pin, and the bound below limits the wire to their first stage.
set_input_delay -clock core_clk 0.0 [get_ports core_rst_n]
# The board reset has no phase to any clock, so its delay to the synchronisers is bounded instead.
set_max_delay 4.0 -ignore_clock_latency -from [get_ports core_rst_n]
# Hold is not checked for the same reason.
set_false_path -hold -from [get_ports core_rst_n]

# CLOCK CROSSINGS
# Lanes and the register port cross only into and out of the core. Every such
# path ends on a synchroniser or on a word that a Gray pointer holds still, so
# the source flop to first stage delay is bounded instead.
set_max_delay 4.0 -ignore_clock_latency -from [get_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3 hclk}] -to [get_clocks core_clk]
# The core's Gray pointers and lane reset requests into the lanes and the register port.
set_max_delay 4.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3 hclk}]
# Hold into a synchroniser from another clock has no meaning.
set_false_path -hold -from [get_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3 hclk}] -to [get_clocks core_clk]
# Hold into a synchroniser from another clock has no meaning.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3 hclk}]
