# Gabbro-MRP clock tree check

# Targets
set insertion_targets {clk_core 2.7 clk_rmii 3.0 clk_mii 3.0}
set skew_target 0.6
set max_fanout 8
set divided_clocks {clk_rmii clk_mii}
set tree_roots {*u_clocks*u_mux_rmii* clk_rmii *u_clocks*u_mux_mii* clk_mii *u_clocks*u_mux_apb* pclk}

proc table_line {fields} {
  lassign $fields mode corner group pins low high skew limit result note
  format "%-5s %-4s %-28s %6s %7s %7s %7s  %-22s %-4s %s" $mode $corner $group $pins $low $high $skew $limit $result $note
}

proc table_head {} {
  table_line {Mode Corner Group Pins Min Max Skew Limit Res Note}
}

# Join the sessions' tables under tclsh
if {[info commands ord::get_db] eq ""} {
  set rows [list]
  set faults [list]
  set notes [list]
  foreach file $argv {
    if {![file exists $file]} {
      lappend faults "$file: session wrote nothing"
      continue
    }
    set lines [split [string trim [read [open $file]]] \n]
    if {![string match "RESULT *" [lindex $lines end]]} {
      lappend faults "$file: session stopped before its result"
    }
    foreach line $lines {
      switch -glob -- $line {
        "ROW *" { lappend rows [lrange $line 1 end] }
        "FAULT *" { lappend faults [string range $line 6 end] }
        "NOTE *" { if {[string range $line 5 end] ni $notes} { lappend notes [string range $line 5 end] } }
      }
    }
  }
  puts "Clock tree: late arrivals from the clk_core port in ns, SDC derates included"
  puts [table_head]
  foreach row $rows {
    puts [table_line $row]
  }
  foreach note $notes {
    puts "Note: $note"
  }
  foreach fault $faults {
    puts "FAIL $fault"
  }
  if {[llength $faults] > 0 || [llength $rows] == 0} {
    puts "Clock tree check failed: [llength $faults] faults"
    exit 1
  }
  puts "Clock tree check passed"
  exit 0
}

source scripts/layout_timing.tcl
if {[info exists ::env(CHECK_CLOCK_LIMITS)] && $::env(CHECK_CLOCK_LIMITS) ne ""} {
  puts "Limits from $::env(CHECK_CLOCK_LIMITS)"
  source $::env(CHECK_CLOCK_LIMITS)
}
set out [open $::env(CHECK_OUT) w]
set fault_count 0

proc fault {text} {
  incr ::fault_count
  puts "FAIL $::mode $::corner: $text"
  puts $::out "FAULT $::mode $::corner: $text"
}

proc note {text} {
  puts "Note: $text"
  puts $::out "NOTE $text"
}

proc row {group pins low high skew limit result {note ""}} {
  set fields [list $::mode $::corner $group $pins $low $high $skew $limit $result $note]
  puts [table_line $fields]
  puts $::out [list ROW {*}$fields]
}

proc ns {value} {
  format %.3f $value
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  list $low $high [expr {$high - $low}]
}

proc mean {values} {
  expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}
}

# Late arrival of the rising edge at a pin, by clock, in ns
# Only edges of a propagated clock count. An ideal one is listed apart.
proc late_arrivals {pin} {
  set found [dict create]
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} [$path tag] -> clock mark kind]} {
      continue
    }
    if {$kind eq "ideal"} {
      dict set found ideal $clock
      continue
    }
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set time [expr {([$path arrival] - [[sta::find_clock $clock] time $edge]) * 1e9}]
    if {![dict exists $found $clock] || $time > [dict get $found $clock]} {
      dict set found $clock $time
    }
  }
  $paths finish
  return $found
}

# Find the root of the tree above a clock pin
# Buffers, inverters and clock gates are passed, and the walk stops at the
# first other cell or at a port.
set root_of_net [dict create]
proc tree_root {pin} {
  set net [get_nets -of_objects $pin]
  if {$net eq ""} {
    return "unconnected"
  }
  set name [get_full_name $net]
  if {[dict exists $::root_of_net $name]} {
    return [dict get $::root_of_net $name]
  }
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    set ports [get_ports -of_objects $net]
    set root [expr {[llength $ports] == 1 ? [get_full_name $ports] : "no single driver of $name"}]
  } else {
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[regexp {^sg13g2_(buf|inv|dlygate|dlyb)} $master]} {
      set root [tree_root [get_pins -of_objects $cell -filter "lib_pin_name == A"]]
    } elseif {[regexp {^sg13g2_(slgcp|lgcp)} $master]} {
      set root [tree_root [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]]
    } else {
      set root [get_full_name $cell]
    }
  }
  dict set ::root_of_net $name $root
  return $root
}

proc tree_of {root} {
  foreach {pattern clock} $::tree_roots {
    if {[string match $pattern $root]} {
      return $clock
    }
  }
  return $root
}

# Collect the clock pins of registers and SRAMs
puts "Measuring arrivals at register and SRAM clock pins"
set flop_arrival [dict create]
set sram_arrival [dict create]
set flop_tree [dict create]
set flop_cell [dict create]
set unclocked 0
set ideal 0
set double [list]
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $pin]
  set arrivals [late_arrivals $pin]
  if {[dict exists $arrivals ideal]} {
    incr ideal
    dict unset arrivals ideal
  }
  if {[dict size $arrivals] == 0} {
    incr unclocked
    continue
  }
  if {[dict size $arrivals] > 1} {
    lappend double "$name ([dict keys $arrivals])"
  }
  dict for {clock time} $arrivals {
    if {[get_property $cell ref_name] in $sram_masters} {
      dict set sram_arrival $clock $name $time
    } else {
      dict set flop_arrival $clock $name $time
    }
  }
  if {[get_property $cell ref_name] ni $sram_masters} {
    dict set flop_tree [get_full_name $cell] [tree_of [tree_root $pin]]
    dict set flop_cell [get_full_name $cell] $cell
  }
}
if {$ideal > 0} {
  fault "$ideal clock pins see an ideal clock"
}
if {$unclocked > 0} {
  fault "$unclocked register clock pins see no propagated clock"
}
if {[llength $double] > 0} {
  fault "[llength $double] clock pins see two clocks, such as [lindex $double 0]"
}

# Check that every connected SRAM clock pin was measured
set sram_pins 0
foreach master $sram_masters {
  foreach cell [get_cells -hierarchical -filter "ref_name == $master" *] {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] in {A_CLK B_CLK} && [get_nets -of_objects $pin] ne ""} {
        incr sram_pins
      }
    }
  }
}
set sram_measured [tcl::mathop::+ 0 {*}[lmap clock [dict keys $sram_arrival] {dict size [dict get $sram_arrival $clock]}]]
puts "SRAM clock pins: $sram_pins connected, $sram_measured measured"
if {$sram_pins == 0 || $sram_measured != $sram_pins} {
  fault "$sram_measured of $sram_pins connected SRAM clock pins measured"
}

# Check that the tree agrees with the SDC in func
if {$mode eq "func"} {
  set disagree [list]
  dict for {clock pins} $flop_arrival {
    dict for {name time} $pins {
      set cell [file dirname $name]
      if {[dict exists $flop_tree $cell] && [dict get $flop_tree $cell] ne $clock} {
        lappend disagree "$name is on $clock and under [dict get $flop_tree $cell]"
      }
    }
  }
  if {[llength $disagree] > 0} {
    fault "[llength $disagree] registers sit in another tree than their clock, such as [lindex $disagree 0]"
  }
}

# Find the clock tree pins
# The divided clocks start at their multiplexer, so the divider output and the
# multiplexer input that it drives are added to their tree.
puts "Finding the clock tree"
set tree_pins [dict create]
set dividers [dict create]
proc clocked {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      return 1
    }
  }
  return 0
}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin]} {
    dict set tree_pins [get_full_name $pin] [list $pin [lmap clock [get_property $pin clocks] {get_name $clock}]]
  }
}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port]} {
      continue
    }
    foreach input [get_pins -of_objects [get_cells -of_objects $source] -filter "direction == input"] {
      set driver [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
      if {[llength $driver] == 1 && [clocked [get_cells -of_objects $driver]]} {
        foreach pin [list $input $driver] {
          if {![dict exists $tree_pins [get_full_name $pin]]} {
            dict set tree_pins [get_full_name $pin] [list $pin [get_name $clock]]
          }
        }
      }
    }
  }
}

# Find the dividers
# They drive the multiplexers at the roots of the divided clocks in both modes.
foreach {pattern clock} $tree_roots {
  foreach cell [get_cells -hierarchical $pattern] {
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      set driver [get_pins -of_objects [get_nets -of_objects $input] -filter "direction == output"]
      if {[llength $driver] == 1 && [clocked [get_cells -of_objects $driver]]} {
        dict set dividers [get_full_name [get_cells -of_objects $driver]] $clock
      }
    }
  }
}

# Check that a tree is built
# Before the tree, single nets drive the clock pins of whole domains. A few
# crowded nets in a built tree are left to the fanout check of sign-off.
set loads [dict create]
dict for {name entry} $tree_pins {
  lassign $entry pin clocks
  if {[get_property $pin direction] eq "input"} {
    set net [get_nets -of_objects $pin]
    if {$net ne ""} {
      dict incr loads [get_full_name $net]
    }
  }
}
set crowded [list]
set crowded_loads 0
set all_loads 0
dict for {net count} $loads {
  incr all_loads $count
  if {$count > $max_fanout} {
    lappend crowded [list $net $count]
    incr crowded_loads $count
  }
}
set crowded [lsort -integer -decreasing -index 1 $crowded]
if {[llength $crowded] > 0} {
  lassign [lindex $crowded 0] net count
  set text "[llength $crowded] clock nets drive more than $max_fanout clock pins, $crowded_loads of $all_loads, the most $count on $net"
  if {2 * $crowded_loads > $all_loads} {
    fault "no clock tree is built: $text"
  } else {
    note "$mode $corner: $text"
  }
}
puts "Clock tree: [dict size $tree_pins] pins on [dict size $loads] nets"

# Report each domain
# The SRAM clock pins are scheduled early on purpose, and they count for both
# insertion and the skew of their domain. The registers' own skew is listed
# apart, so that a domain miss caused by the SRAM pins alone can be told from
# one in the registers. The dividers are the roots of the divided clocks and
# are listed apart, for insertion only.
puts "Arrivals by domain"
puts [table_head]
set domains [expr {$mode eq "func" ? {clk_core clk_rmii clk_mii pclk} : {clk_core}}]
foreach clock $domains {
  if {![dict exists $flop_arrival $clock]} {
    fault "no register on $clock"
    continue
  }
  set registers [dict create]
  set roots [dict create]
  dict for {name time} [dict get $flop_arrival $clock] {
    if {[dict exists $dividers [file dirname $name]]} {
      dict set roots $name $time
    } else {
      dict set registers $name $time
    }
  }
  set flops [dict values $registers]
  set srams [expr {[dict exists $sram_arrival $clock] ? [dict values [dict get $sram_arrival $clock]] : {}}]
  lassign [spread $flops] low high skew
  set target [expr {[dict exists $insertion_targets $clock] ? [dict get $insertion_targets $clock] : ""}]
  set worst [tcl::mathfunc::max {*}$flops {*}$srams {*}[dict values $roots]]
  set limit "skew [ns $skew_target]"
  set result PASS
  if {$skew > $skew_target} {
    set result FAIL
    fault "$clock register skew [ns $skew] ns, over [ns $skew_target]"
  }
  if {$target ne ""} {
    set limit "insertion [ns $target], $limit"
    if {$high > $target} {
      set result FAIL
    }
    if {$worst > $target} {
      fault "$clock insertion [ns $worst] ns, over [ns $target]"
    }
  }
  row "$clock registers" [llength $flops] [ns $low] [ns $high] [ns $skew] $limit $result
  set ranked [lsort -real -stride 2 -index 1 $registers]
  puts "  earliest: [join [lmap {name time} [lrange $ranked 0 5] {format "%s %.3f" $name $time}] {, }]"
  puts "  latest: [join [lmap {name time} [lrange $ranked end-5 end] {format "%s %.3f" $name $time}] {, }]"
  set centre [mean $flops]
  foreach {group times} [list "SRAM clocks" $srams "dividers" [dict values $roots]] {
    if {[llength $times] == 0} {
      continue
    }
    lassign [spread $times] group_low group_high group_skew
    set result [expr {$target ne "" && $group_high > $target ? "FAIL" : "PASS"}]
    set note [format "early by %.3f to %.3f ns against the registers' mean" [expr {$centre - $group_high}] [expr {$centre - $group_low}]]
    row "$clock $group" [llength $times] [ns $group_low] [ns $group_high] [ns $group_skew] [expr {$target ne "" ? "insertion [ns $target]" : "none"}] $result $note
  }

  # Judge the domain's skew with its SRAM clock pins
  if {[llength $srams] > 0} {
    lassign [spread [concat $flops $srams]] low high skew
    set result PASS
    if {$skew > $skew_target} {
      set result FAIL
      fault "$clock skew [ns $skew] ns with its [llength $srams] SRAM clock pins, over [ns $skew_target]"
    }
    row "$clock with SRAM clocks" [expr {[llength $flops] + [llength $srams]}] [ns $low] [ns $high] [ns $skew] "skew [ns $skew_target]" $result
    set ranked [lsort -real -stride 2 -index 1 [dict get $sram_arrival $clock]]
    puts "  SRAM clock pins: [join [lmap {name time} $ranked {format "%s %.3f" $name $time}] {, }]"
  }
}

# Break the shift clock down by tree
if {$mode eq "shift"} {
  set by_tree [dict create]
  dict for {name time} [dict get $flop_arrival clk_core] {
    set cell [file dirname $name]
    if {[dict exists $flop_tree $cell]} {
      dict lappend by_tree [dict get $flop_tree $cell] $time
    }
  }
  dict for {tree times} $by_tree {
    lassign [spread $times] low high skew
    row "  under $tree tree" [llength $times] [ns $low] [ns $high] [ns $skew] "" "" "part of clk_core above"
  }
}

# Find the crossing flip-flops
# A divided flip-flop crosses when its output reaches the D pin of a clk_core
# flip-flop or its D pin is reached from one. Both ends of each such path count.
puts "Finding the crossing flip-flops"
set arrival_by_cell [dict create]
dict for {clock pins} $flop_arrival {
  dict for {name time} $pins {
    dict set arrival_by_cell [file dirname $name] $time
  }
}
set edge_triggered [dict create]
foreach cell [all_registers -edge_triggered -cells] {
  dict set edge_triggered [get_full_name $cell] 1
}
proc crossing_end {cell tree} {
  expr {[dict exists $::edge_triggered $cell] && [dict exists $::flop_tree $cell] && [dict get $::flop_tree $cell] eq $tree}
}
foreach divided $divided_clocks {
  set core_ends [dict create]
  set divided_ends [dict create]
  dict for {cell tree} $flop_tree {
    if {$tree ne $divided || ![dict exists $edge_triggered $cell]} {
      continue
    }
    set instance [dict get $flop_cell $cell]
    set outputs [get_pins -of_objects $instance -filter "direction == output"]
    foreach end [get_fanout -from $outputs -endpoints_only -flat] {
      if {![string match *_p_Pin $end]} {
        continue
      }
      set other [get_full_name [$end instance]]
      if {[get_property $end lib_pin_name] eq "D" && [crossing_end $other clk_core]} {
        dict set core_ends $other 1
        dict set divided_ends $cell 1
      }
    }
    set inputs [get_pins -of_objects $instance -filter "lib_pin_name == D"]
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
      if {![string match *_p_Pin $start]} {
        continue
      }
      set other [get_full_name [$start instance]]
      if {[crossing_end $other clk_core]} {
        dict set core_ends $other 1
        dict set divided_ends $cell 1
      }
    }
  }
  if {[dict size $core_ends] == 0 || [dict size $divided_ends] == 0} {
    fault "no crossing flip-flops found between clk_core and $divided"
    continue
  }
  set core_times [lmap cell [dict keys $core_ends] {dict get $arrival_by_cell $cell}]
  set divided_times [lmap cell [dict keys $divided_ends] {dict get $arrival_by_cell $cell}]
  lassign [spread [concat $core_times $divided_times]] low high skew
  lassign [spread $core_times] core_low core_high
  lassign [spread $divided_times] divided_low divided_high
  set result [expr {$skew > $skew_target ? "FAIL" : "PASS"}]
  if {$skew > $skew_target} {
    fault "clk_core and $divided crossing skew [ns $skew] ns, over [ns $skew_target]"
  }
  set note [format "clk_core side %d at %.3f to %.3f, %s side %d at %.3f to %.3f" \
    [llength $core_times] $core_low $core_high $divided [llength $divided_times] $divided_low $divided_high]
  if {$mode eq "shift"} {
    append note ", both on clk_core in shift"
  }
  row "clk_core/$divided crossing" [expr {[llength $core_times] + [llength $divided_times]}] [ns $low] [ns $high] [ns $skew] "skew [ns $skew_target]" $result $note
}

# Read the slew on the clock tree
puts "Reading slews on the clock tree"
set worst_slew [dict create]
set slew_pins [dict create]
set over_limit [list]
dict for {name entry} $tree_pins {
  lassign $entry pin clocks
  set slew [get_property $pin slew_max]
  foreach clock $clocks {
    if {![dict exists $worst_slew $clock] || $slew > [lindex [dict get $worst_slew $clock] 0]} {
      dict set worst_slew $clock [list $slew $name]
    }
    dict incr slew_pins $clock
    if {[dict exists $clock_slew_limits $clock] && $slew > [dict get $clock_slew_limits $clock]} {
      lappend over_limit [list $name $clock $slew]
    }
  }
}
dict for {clock entry} $worst_slew {
  lassign $entry slew name
  if {[dict exists $clock_slew_limits $clock]} {
    set limit "slew [ns [dict get $clock_slew_limits $clock]]"
    set result [expr {$slew > [dict get $clock_slew_limits $clock] ? "FAIL" : "PASS"}]
  } else {
    set limit "not set"
    set result ""
  }
  row "$clock tree slew" [dict get $slew_pins $clock] "" [ns $slew] "" $limit $result "worst at $name"
}
foreach entry [lrange $over_limit 0 9] {
  lassign $entry name clock slew
  puts "  over the slew limit: $name on $clock, [ns $slew] ns"
}
if {[llength $over_limit] > 0} {
  fault "[llength $over_limit] clock tree pins over their clock-path slew limit"
}
if {[dict size $clock_slew_limits] == 0} {
  note "the SDC sets no set_max_transition on clock paths, so clock-tree slew is listed and not judged"
} else {
  note "clock-path slew limits from the SDC: $clock_slew_limits"
}

set result [expr {$fault_count > 0 ? "FAIL" : "PASS"}]
puts $out "RESULT $result"
close $out
puts "Session $mode $corner: $result, $fault_count faults"
