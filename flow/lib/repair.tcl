source $::env(FLOW_LIB)/flow.tcl

flow::load place
flow::read_constraints func

# TEST CONTROLS
# Both modes hold the scan enable and test mode by case analysis, and repair
# leaves a constant net alone. Both are freed here so their trees meet the
# design rules. Their timing belongs to shift, so paths from them are not
# timed in this session, and test mode is held again for timing repair.
unset_case_analysis [get_ports {scan_en test_mode}]
set_false_path -from [get_ports {scan_en test_mode}]
estimate_parasitics -placement

# DESIGN RULES
# A 10% margin leaves room for the wires that legalisation lengthens.
repair_design -slew_margin 10 -cap_margin 10

# TIMING
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

estimate_parasitics -placement
report_worst_slack -max
report_tns
flow::report_cells repair
flow::save repair
