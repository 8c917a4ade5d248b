source $::env(FLOW_SETUP)

set top $::env(FLOW_TOP)
set build $::env(FLOW_BUILD)
file mkdir $build/views

read_db $build/final.odb
write_abstract_lef -bloat_occupied_layers $build/views/$top.raw.lef
write_verilog $build/views/$top.v
set file [open $build/views/outline.txt w]
puts $file "die $die_box"
puts $file "notch $notch_box"
close $file
puts "FLOW abstract: $build/views/$top.raw.lef"
