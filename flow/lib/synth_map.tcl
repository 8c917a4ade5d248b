yosys -import
source $::env(FLOW_SETUP)

set reports $::env(FLOW_REPORTS)
set slow_cells [lindex $corner_libs(slow) 0]

# GENERIC NETLIST
read_rtlil $reports/generic.il
opt -purge

# REGISTER NAMES
splitnets
yosys rename -wire t:*DFF*

# FLOPS AND LOGIC
# ABC's own script with a delay target (abc -D 8000) maps to 0.84 mm2 against
# 1.06 mm2, but leaves the 17-bit multipliers 3.1 ns short after placement
# repair, so the area script with upsizing stays.
dfflibmap -liberty $slow_cells {*}[concat {*}[lmap cell $dont_use_cells {list -dont_use $cell}]]
opt
setundef -zero
set constraints $reports/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $abc_driver"
puts $file "set_load [expr {$abc_load_ff / 1000.0}]"
close $file
abc -script $::env(FLOW_ABC_SCRIPT) -liberty $slow_cells -constr $constraints \
    {*}[concat {*}[lmap cell $dont_use_cells {list -dont_use $cell}]]

# FLATTEN AND CLEAN
# Mapped cells get public names first, so flatten gives them the instance path.
yosys rename -enumerate -pattern _%_
flatten
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge

# REPORTS
tee -o $reports/synth_check.txt check -mapped
tee -o $reports/synth_stat.txt stat -liberty $slow_cells
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $::env(FLOW_NETLIST)
