# Gabbro-MRP hand-off netlists and abstract
source flow/kit.tcl
set folder $::env(HANDOFF_DIR)
read_db $::env(HANDOFF_LAYOUT)

write_verilog $folder/$design.v
write_verilog -include_pwr_gnd $folder/${design}_powered.v

# Write the abstract with a first line that names its target
write_abstract_lef -bloat_occupied_layers $folder/$design.lef.part
set input [open $folder/$design.lef.part]
set output [open $folder/$design.lef w]
puts $output "# Written by make handoff from [file tail $::env(HANDOFF_LAYOUT)] (flow/handoff_layout.tcl), and copied to views/ by make handoff-commit"
fcopy $input $output
close $input
close $output
file delete $folder/$design.lef.part
puts "Wrote the netlists and abstract of $::env(HANDOFF_LAYOUT) to $folder"
