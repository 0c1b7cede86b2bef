# Clock tree input slew by cell kind
source scripts/layout_timing.tcl

set limit 0.150
set kinds {
  {register clock pins} {^sg13g2_(s?df|dl|sdf)}
  {SRAM clock pins} {^RM_IHPSG13_}
  {clock gate clock pins} {^sg13g2_s?lgcp}
  {multiplexer inputs} {^sg13g2_mux}
  {buffer and inverter inputs} {^sg13g2_(buf|inv|dly)}
  {antenna diodes} {^sg13g2_antenna}
  {other cell inputs} {.}
}

# Sort every clocked input pin by the kind of its cell
puts "Reading the slew at every clock tree input"
set worst [dict create]
set over_limit [list]
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input" || ![sta::is_clock $pin]} {
    continue
  }
  set master [get_full_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]
  set master [lindex [split $master /] end]
  foreach {kind pattern} $kinds {
    if {[regexp $pattern $master]} {
      break
    }
  }
  set slew [get_property $pin slew_max]
  if {![dict exists $worst $kind]} {
    dict set worst $kind [list 0 0.0 "" 0]
  }
  lassign [dict get $worst $kind] pins high name over
  incr pins
  if {$slew > $limit} {
    incr over
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      set driver [get_ports -of_objects $net]
    }
    lappend over_limit [list [get_full_name $pin] $master $slew [get_full_name $net] \
      [llength [get_pins -of_objects $net -filter "direction == input"]] [get_full_name $driver]]
  }
  if {$slew > $high} {
    set high $slew
    set name [get_full_name $pin]
  }
  dict set worst $kind [list $pins $high $name $over]
}

# Print one row a kind
foreach {kind pattern} $kinds {
  if {![dict exists $worst $kind]} {
    continue
  }
  lassign [dict get $worst $kind] pins high name over
  puts [format "SLEW %-5s %-4s %-28s %6d %7.3f %5d  %s" $mode $corner $kind $pins $high $over $name]
}
# List the pins over the limit with their nets
# The box is the half perimeter of the net's pins, a lower bound of its wire.
set block [ord::get_db_block]
foreach entry [lsort -real -decreasing -index 2 $over_limit] {
  lassign $entry name master slew net loads driver
  set box [[$block findNet $net] getTermBBox]
  set span [expr {([$box dx] + [$box dy]) / 1000.0}]
  puts [format "OVER %-5s %-4s %7.3f %-16s %s, net %s, %d loads, pin box %.0f um, driven by %s" \
    $mode $corner $slew $master $name $net $loads $span $driver]
}
puts "Session $mode $corner: done"
