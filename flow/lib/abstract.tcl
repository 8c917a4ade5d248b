source $::env(FLOW_SETUP)

set top $::env(FLOW_TOP)
set build $::env(FLOW_BUILD)
file mkdir $build/views

read_db $build/final.odb
write_abstract_lef -bloat_occupied_layers $build/views/$top.raw.lef

# NETLISTS
# The copy with supplies is the one that the chip's LVS reads.
write_verilog $build/views/$top.v
write_verilog -include_pwr_gnd $build/views/$top.pg.v

# OUTLINE
set file [open $build/views/outline.txt w]
puts $file "die $die_box"
puts $file "notch $notch_box"
puts $file "routing $routing_layers"
puts $file "supply TopMetal1"
close $file
puts "FLOW abstract: $build/views/$top.raw.lef"
