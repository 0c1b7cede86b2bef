# Power of the clock network's delay chains, by where they sit
# Reads the same design, wires and activity as the power check
# (tests/checks/power.tcl, with its POWER_* variables) and sums the power of
# the balance buffers (clock_branch_*) by position: ahead of a clock gate,
# behind one, or at the head of an ungated branch. Run from the checkout:
#   POWER_DESIGN=build/gabbro_mrp/final.odb POWER_SPEF=build/gabbro_mrp/11_eco_nominal.spef \
#   POWER_SAIF=build/checks/power/idle.saif POWER_MACROS="..." \
#   openroad -no_init -no_splash -exit scripts/clock_power_split.tcl
source tests/checks/power.tcl

# Follow a chain of single-load balance buffers downstream, and name what it drives
proc chain_end {inst} {
  for {set i 0} {$i < 100} {incr i} {
    set out [get_pins -of_objects $inst -filter "direction == output"]
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $out] -filter "direction == input"]
    if {[llength $loads] != 1} {
      return other
    }
    set next [get_cells -of_objects [lindex $loads 0]]
    if {[string match sg13g2_slgcp* [get_property [get_property $next liberty_cell] name]]} {
      return gate
    }
    if {![string match clock_branch* [get_full_name $next]]} {
      return other
    }
    set inst $next
  }
  return other
}

# Whether a balance buffer's input comes from a gate through balance buffers alone
proc chain_start {inst} {
  for {set i 0} {$i < 100} {incr i} {
    set input [get_pins -of_objects $inst -filter "lib_pin_name == A"]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
    if {[llength $driver] != 1} {
      return other
    }
    set previous [get_cells -of_objects $driver]
    if {[string match sg13g2_slgcp* [get_property [get_property $previous liberty_cell] name]]} {
      return gate
    }
    if {![string match clock_branch* [get_full_name $previous]]} {
      return other
    }
    set inst $previous
  }
  return other
}

set counts [dict create ahead 0 behind 0 ungated 0]
set sums [dict create ahead 0.0 behind 0.0 ungated 0.0]
foreach inst [get_cells *] {
  if {![string match clock_branch* [get_full_name $inst]]} {
    continue
  }
  if {[chain_end $inst] eq "gate"} {
    set where ahead
  } elseif {[chain_start $inst] eq "gate"} {
    set where behind
  } else {
    set where ungated
  }
  dict incr counts $where
  dict set sums $where [expr {[dict get $sums $where] + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
}
foreach where {ahead behind ungated} {
  puts [format "chains %-8s %5d buffers %8.4f mW" $where [dict get $counts $where] [expr {1000 * [dict get $sums $where]}]]
}
puts "Session clock power: done"
