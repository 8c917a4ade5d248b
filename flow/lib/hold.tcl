source $::env(FLOW_LIB)/flow.tcl

flow::load cts
set ::clock_tree_built 1
flow::read_constraints shift
estimate_parasitics -placement

# SHIFT HOLD
# The trees were repaired against the functional constraints. Shift times all
# clocks as one group, so the chain ends at the scan outputs and the scan paths
# between trees of different depth get their hold delay here.
report_worst_slack -min
repair_timing -hold -hold_margin 0.03
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -min
report_tns
flow::report_cells "shift hold"
flow::save hold
