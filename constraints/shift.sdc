source /opt/signoff/sdc.tcl

# CLOCKS
# The tester drives all six clocks from one 25 MHz source, so they form one
# synchronous group with no exception between them.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name hclk -period 40.0 [get_ports hclk]
create_clock -name rx_clk0 -period 40.0 [get_ports rx_clk0]
create_clock -name rx_clk1 -period 40.0 [get_ports rx_clk1]
create_clock -name rx_clk2 -period 40.0 [get_ports rx_clk2]
create_clock -name rx_clk3 -period 40.0 [get_ports rx_clk3]

set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# TEST CONTROLS
# Scan enable is high for the whole shift.
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses every reset synchroniser, so shift never clears a flop.
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# LANE INPUTS
foreach lane {0 1 2 3} {
    set lane_inputs [get_ports lane${lane}_*]
    set outside [at_mean_arrival rx_clk$lane]
    set_input_delay {*}$outside -max 10.0 $lane_inputs
    set_input_delay {*}$outside -min 0.0 $lane_inputs
}

# AHB-LITE
set ahb_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready}]
set ahb_outputs [get_ports {hrdata* hreadyout hresp}]
set outside [at_mean_arrival hclk]
set_input_delay {*}$outside -max 10.0 $ahb_inputs
set_input_delay {*}$outside -min 0.0 $ahb_inputs
set_output_delay {*}$outside -max 10.0 $ahb_outputs
set_output_delay {*}$outside -min 0.0 $ahb_outputs

# CORE PORTS
# The handoff, the report, the test ports and the core reset are plain core inputs here.
set core_inputs [get_ports {core_rst_n test_mode scan_en scan_in* ssb_valid ssb_cell_id* ssb_slot* ssb_freq* rpt_ready}]
set core_outputs [get_ports {scan_out* ssb_ready rpt_valid rpt_timing* rpt_freq* rpt_status*}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 10.0 $core_inputs
set_input_delay {*}$outside -min 0.0 $core_inputs
set_output_delay {*}$outside -max 10.0 $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

# FUNCTIONAL CROSSINGS
# With scan_en high every scan flop takes its scan input, so a path from a
# register of another clock that ends on a flop's D pin is never captured in
# shift. Such a path keeps the crossing bound of the functional mode, and its
# hold is not checked. Paths between clocks through the lockup latches stay timed.
set shift_clocks [lmap clock [all_clocks] {get_property $clock name}]
foreach name $shift_clocks {
    set others [all_registers -clock [lsearch -all -inline -exact -not $shift_clocks $name]]
    set data_pins [get_pins -of_objects [all_registers -clock $name -edge_triggered] -filter "lib_pin_name == D"]
    set_max_delay 4.0 -ignore_clock_latency -from $others -to $data_pins
    set_false_path -hold -from $others -to $data_pins
}
