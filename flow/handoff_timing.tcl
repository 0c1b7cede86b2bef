# Gabbro-MRP hand-off constraints and timing model
source scripts/layout_timing.tcl
set output $::env(HANDOFF_OUT)

# Write a mode's constraints as read on the built tree
if {$mode ne "handoff_func"} {
  write_sdc $output.part
  file rename -force $output.part $output
  puts "Wrote the $mode constraints at the $corner corner to $output"
  exit 0
}

proc group_end {text start} {
  set depth 0
  for {set index [string first "\{" $text $start]} {$index < [string length $text]} {incr index} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" { if {[incr depth -1] == 0} { return $index } }
    }
  }
  error "unbalanced braces after offset $start"
}

write_timing_model -library_name ${design}_$corner -cell_name $design $output.part
set channel [open $output.part]
set text [read $channel]
close $channel

# Put each forwarded clock on the rising edge of clk_core
# The divided clocks rise and fall on rising edges of clk_core. The model files
# their fall under a falling edge of clk_core, and pairs each edge with a value
# of the other transition that is no path. One rising_edge arc takes the rise
# of the first and the fall of the second.
foreach port {rmii_a_ref_clk rmii_b_ref_clk mii_tx_clk mii_rx_clk} {
  set start [string first "pin(\"$port\")" $text]
  if {$start < 0} {
    error "the model has no pin $port"
  }
  set end [group_end $text $start]
  set pin [string range $text $start $end]
  set arcs [dict create]
  set first ""
  foreach match [regexp -all -inline -indices {timing\(\) \{} $pin] {
    set arc_start [lindex $match 0]
    set arc_end [group_end $pin $arc_start]
    set arc [string range $pin $arc_start $arc_end]
    if {![regexp {related_pin : "clk_core";} $arc] || ![regexp {timing_type : (\w+);} $arc -> type]} {
      error "$port has an arc that is not from clk_core: $arc"
    }
    dict set arcs $type [dict create text $arc]
    foreach table [regexp -all -inline {(?:cell_rise|rise_transition|cell_fall|fall_transition)\(\w+\) \{[^\}]*\}} $arc] {
      dict set arcs $type [lindex [split $table (] 0] $table
    }
    if {$first eq ""} {
      set first $arc_start
    }
    set last $arc_end
  }
  if {[lsort [dict keys $arcs]] ne {falling_edge rising_edge}} {
    error "$port has the arcs [dict keys $arcs], not one rising_edge and one falling_edge"
  }
  set tables [list [dict get $arcs rising_edge cell_rise] [dict get $arcs rising_edge rise_transition] \
    [dict get $arcs falling_edge cell_fall] [dict get $arcs falling_edge fall_transition]]
  set arc "timing() \{\n        related_pin : \"clk_core\";\n        timing_type : rising_edge;\n        [join $tables "\n        "]\n      \}"
  set pin [string replace $pin $first $last $arc]
  set text [string replace $text $start $end $pin]
  puts "Forwarded clock $port: one rising_edge arc from clk_core"
}

# Write the model with a first line that names its target
set channel [open $output w]
puts $channel "/* Written by make handoff from [file tail $layout], $corner corner, func mode (flow/handoff_timing.tcl) */"
puts -nonewline $channel $text
close $channel
file delete $output.part
puts "Wrote the $corner timing model to $output"
