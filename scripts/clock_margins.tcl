# Registers and paths behind the thinnest clock margins
source scripts/layout_timing.tcl

# Name the first clock gate above a clock pin, or the root
proc gate_above {pin} {
  for {set level 0} {$level < 60} {incr level} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      return "root"
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[regexp {^sg13g2_s?lgcp} $master]} {
      return [get_full_name $cell]
    }
    if {![regexp {^sg13g2_(buf|inv|dly)} $master]} {
      return "[get_full_name $cell] ($master)"
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
  return "beyond $level levels"
}

# Read the late arrival at every rising-edge register clock pin
# The dividers are the roots of the divided clocks, so they are left out.
puts "Reading register clock arrivals"
set arrivals [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {![regexp {^sg13g2_(s?df|dl|sdf)} $master] || [string match u_clocks.div* [get_full_name $pin]]} {
    continue
  }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || ![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
    continue
  }
  dict lappend arrivals $clock [list [get_full_name $pin] [expr {[$path arrival] * 1e9}]]
}

# List the earliest and latest registers of each domain
foreach clock {clk_core clk_rmii clk_mii} {
  if {![dict exists $arrivals $clock]} {
    puts "FAIL session $mode $corner: no register of $clock has a propagated arrival"
    exit 1
  }
  set sorted [lsort -real -index 1 [dict get $arrivals $clock]]
  puts [format "DOMAIN %-5s %-4s %-8s %5d registers, %.3f to %.3f ns" $mode $corner $clock \
    [llength $sorted] [lindex $sorted 0 1] [lindex $sorted end 1]]
  foreach {label entries} [list earliest [lrange $sorted 0 4] latest [lreverse [lrange $sorted end-4 end]]] {
    foreach entry $entries {
      lassign $entry name time
      puts [format "ARRIVAL %-5s %-4s %-8s %-8s %.3f %s under %s" $mode $corner $clock $label $time $name \
        [gate_above [get_pins $name]]]
    }
  }
}

# Report the worst hold path into clk_mii from its forwarded input clock
puts "HOLD $mode $corner mii_tx_clk to clk_mii"
report_checks -path_delay min -from [get_clocks mii_tx_clk] -to [get_clocks clk_mii] \
  -format full_clock_expanded -digits 3
puts "Session $mode $corner: done"
