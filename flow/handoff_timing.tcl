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

proc table_of {arc kind} {
  if {![regexp [string cat $kind {\(\w+\) \{[^\}]*\}}] $arc table]} {
    error "no $kind table in $arc"
  }
  return $table
}

proc table_values {table} {
  if {![regexp {values\("([^"]*)"\);} $table -> values]} {
    error "unread table $table"
  }
  lmap value [split $values ,] {string trim $value}
}

# Rewrite the arcs of one pin
# The divided clocks rise and fall on rising edges of clk_core. The model
# files a forwarded clock's fall under a falling edge of clk_core, and pairs
# each edge with a value of the other transition that is no path, so one
# rising_edge arc takes the rise of the first and the fall of the second. The
# resets reach registers of several clocks, which the model gives an arc each
# from clk_core. A reader may keep only one of them, so they become one arc
# with the larger figure of each.
proc rewrite_pin {name pin} {
  set arcs [list]
  set keys [list]
  foreach match [regexp -all -inline -indices {timing\(\) \{} $pin] {
    set start [lindex $match 0]
    set end [group_end $pin $start]
    set arc [string range $pin $start $end]
    set related ""
    regexp {related_pin : "(\w+)";} $arc -> related
    regexp {timing_type : (\w+);} $arc -> type
    lappend arcs [list $start $end $arc "$related $type"]
    lappend keys "$related $type"
  }
  if {[llength $arcs] == 0} {
    return $pin
  }
  set first [lindex $arcs 0 0]
  set last [lindex $arcs end 1]
  if {[string trim [string range $pin $first $last]] ne [string trim [join [lmap arc $arcs {lindex $arc 2}] "\n      "]]} {
    error "$name has text between its arcs"
  }

  if {$name in {rmii_a_ref_clk rmii_b_ref_clk mii_tx_clk mii_rx_clk}} {
    if {[lsort $keys] ne {{clk_core falling_edge} {clk_core rising_edge}}} {
      error "$name has the arcs $keys, not one rising_edge and one falling_edge from clk_core"
    }
    set rising [lindex $arcs [lsearch -exact $keys "clk_core rising_edge"] 2]
    set falling [lindex $arcs [lsearch -exact $keys "clk_core falling_edge"] 2]
    foreach kind {cell_fall fall_transition} {
      set rising [string map [list [table_of $rising $kind] [table_of $falling $kind]] $rising]
    }
    puts "Forwarded clock $name: one rising_edge arc from clk_core"
    return [string replace $pin $first $last $rising]
  }

  if {[llength [lsort -unique $keys]] == [llength $keys]} {
    return $pin
  }
  set kept [list]
  foreach key [lsort -unique $keys] {
    set same [lsearch -all -exact $keys $key]
    set arc [lindex $arcs [lindex $same 0] 2]
    foreach kind [regexp -all -inline {\w+(?=\(\w+\) \{)} $arc] {
      set table [table_of $arc $kind]
      set values [table_values $table]
      foreach other [lrange $same 1 end] {
        set values [lmap value $values more [table_values [table_of [lindex $arcs $other 2] $kind]] {expr {max($value, $more)}}]
      }
      regsub {values\("[^"]*"\);} $table "values(\"[join $values ,]\");" merged
      set arc [string map [list $table $merged] $arc]
    }
    lappend kept $arc
    puts "Pin $name: [llength $same] arcs $key joined"
  }
  string replace $pin $first $last [join $kept "\n      "]
}

# Write the model and rewrite the arcs of each pin
write_timing_model -library_name ${design}_$corner -cell_name $design $output.part
set channel [open $output.part]
set text [read $channel]
close $channel
set offset 0
while {[set start [string first "pin(\"" $text $offset]] >= 0} {
  set end [group_end $text $start]
  regexp {pin\("([^"]+)"\)} [string range $text $start $end] -> name
  set pin [rewrite_pin $name [string range $text $start $end]]
  set text [string replace $text $start $end $pin]
  set offset [expr {$start + [string length $pin]}]
}

# Late clock to output of each port at the given external loads
proc measure_outputs {outputs loads} {
  dict for {name load} $loads {
    set_load $load [dict get $outputs $name port]
  }
  set found [dict create]
  dict for {name load} $loads {
    set related [dict get $outputs $name related]
    foreach transition {rise fall} {
      set figures [port_figures [dict get $outputs $name port] "clock to output" $transition]
      if {![dict exists $figures $related]} {
        error "no path from $related to a $transition at $name"
      }
      dict set found $name $transition [dict get $figures $related]
    }
  }
  return $found
}

# Take each output table from the block's own arrivals at the table's loads
# The model lumps the block's wire to the port and the load beyond it on the
# driving cell, where the extracted wire shields part of that load, and so reads
# late at long outputs. Loads below the port's own capacitance can't occur at
# the top. The last of them is set so that the table meets the arrival without
# external load, and those before keep the model's steps.
unset_timing_derate
source scripts/port_paths.tcl
create_clock -name ports -period 10
set_output_delay 0 -clock ports [all_outputs]
set outputs [dict create]
foreach port [all_outputs] {
  set name [get_full_name $port]
  set start [string first "pin(\"$name\")" $text]
  set pin [string range $text $start [group_end $text $start]]
  set arcs [regexp -all -inline {timing\(\) \{} $pin]
  if {[llength $arcs] == 0} {
    continue
  }
  if {[llength $arcs] > 1 || ![regexp {related_pin : "(\w+)";} $pin -> related]
      || ![regexp {capacitance : ([\d.]+);} $pin -> capacitance] || ![regexp {index_1\("([^"]*)"\)} $pin -> loads]} {
    error "output $name has [llength $arcs] arcs, not one from a clock port with a capacitance and a load index"
  }
  set loads [lmap load [split $loads ,] {string trim $load}]
  dict set outputs $name [dict create port $port related $related capacitance $capacitance loads $loads]
}
set unloaded [measure_outputs $outputs [dict map {name entry} $outputs {expr 0.0}]]
set measured [dict create]
foreach index [lsearch -all [dict get [lindex [dict values $outputs] 0] loads] *] {
  set loads [dict create]
  dict for {name entry} $outputs {
    set load [expr {[lindex [dict get $entry loads] $index] - [dict get $entry capacitance]}]
    if {$load >= 0} {
      dict set loads $name $load
    }
  }
  dict set measured $index [measure_outputs $outputs $loads]
}

dict for {name entry} $outputs {
  set start [string first "pin(\"$name\")" $text]
  set end [group_end $text $start]
  set pin [string range $text $start $end]
  set capacitance [dict get $entry capacitance]
  set loads [dict get $entry loads]
  foreach transition {rise fall} {
    set table [table_of $pin cell_$transition]
    set model [table_values $table]
    set values [list]
    foreach index [lsearch -all $loads *] {
      if {[dict exists $measured $index $name]} {
        lappend values [dict get $measured $index $name $transition]
      } else {
        lappend values ""
      }
    }
    set first [lsearch -not -exact $values ""]
    if {$first > 0} {
      set base [dict get $unloaded $name $transition]
      set next [lindex $loads $first]
      set last [expr {$first - 1}]
      set value [expr {$next > $capacitance
        ? $base - ([lindex $values $first] - $base) * ($capacitance - [lindex $loads $last]) / ($next - $capacitance)
        : [lindex $values $first] - ([lindex $model $first] - [lindex $model $last])}]
      for {set index $last} {$index >= 0} {incr index -1} {
        lset values $index [expr {$value - ([lindex $model $last] - [lindex $model $index])}]
      }
    }
    regsub {values\("[^"]*"\);} $table "values(\"[join [lmap value $values {format %.5f $value}] ,]\");" new
    set pin [string map [list $table $new] $pin]
  }
  set text [string replace $text $start $end $pin]
}
puts "Output tables of [dict size $outputs] ports taken from the block's arrivals"

# Write the model with a first line that names its target
set channel [open $output w]
puts $channel "/* Written by make handoff from [file tail $layout], $corner corner, func mode (flow/handoff_timing.tcl), and copied to views/ by make handoff-commit */"
puts -nonewline $channel $text
close $channel
file delete $output.part
puts "Wrote the $corner timing model to $output"
