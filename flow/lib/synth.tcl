yosys -import
source $::env(FLOW_SETUP)

set top $::env(FLOW_TOP)
set reports $::env(FLOW_REPORTS)
set slow_cells [lindex $corner_libs(slow) 0]

# CELLS AND MACROS AS BLACK BOXES
read_liberty -overwrite -setattr liberty_cell -lib {*}$corner_libs(slow)

# ELABORATION
# Assertions are for simulation and formal tools, not for gates.
read_slang --top $top --keep-hierarchy --ignore-assertions {*}$::env(FLOW_RTL)
setattr -unset init
hierarchy -check -top $top

# GENERIC SYNTHESIS
# Units are mapped one module at a time and flattened at the end, so every
# cell keeps its instance path and the lane fences can find it by name.
# Adders take a Kogge-Stone carry tree, because a ripple carry of 0.5 ns a bit
# does not fit the core period.
synth -top $top -booth -noabc -extra-map +/choices/kogge-stone.v

# The elaborated design holds its objects in an order that varies from run to
# run, and the mapping follows that order. Mapping in a session of its own,
# from RTLIL, makes the netlist repeat exactly.
write_rtlil $reports/generic.il
