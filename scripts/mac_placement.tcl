# Gabbro-MRP placement of the MAC halves

# Report progress
set start [clock seconds]
proc say {message} {
  puts "mac_placement: [expr {[clock seconds] - $::start}] s: $message"
}

# Read a setting from the environment
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Locate the inputs
set layout [setting MAC_LAYOUT build/gabbro_mrp/final.odb]
set spef [setting MAC_SPEF build/gabbro_mrp/11_eco_nominal.spef]
set saif_files [dict create \
  workload [setting MAC_WORKLOAD_SAIF build/checks/power/workload.saif] \
  idle [setting MAC_IDLE_SAIF build/checks/power/idle.saif]]
set out_dir [setting MAC_PROBE_DIR build/probes/mac_placement]
foreach path [list $layout $spef {*}[dict values $saif_files] design.json constraints/func.sdc] {
  if {![file readable $path]} {
    error "cannot read $path (run from the repository root)"
  }
}
if {![info exists ::env(PDK_ROOT)]} {
  error "PDK_ROOT must be set"
}
file mkdir $out_dir

# Read the typical views
set corner typ_1p20V_25C
set volts 1.2
set cell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $cell_dir/lib/sg13g2_stdcell_$corner.lib
set design_file [open design.json]
set design_text [read $design_file]
close $design_file
if {![regexp {"macros"\s*:\s*\[([^\]]*)\]} $design_text -> macro_list]} {
  error "design.json lists no macros"
}
foreach macro [regexp -all -inline {[A-Za-z0-9_]+} $macro_list] {
  read_liberty $sram_dir/lib/${macro}_$corner.lib
}
say "reading $layout"
read_db $layout
read_sdc constraints/func.sdc
say "reading $spef"
read_spef $spef
set block [ord::get_db_block]
set scene [sta::cmd_scene]

# Sort the cells by function
# Buffers, inverters and delay cells are taken as wire, so a repeater chain is never
# counted as logic of a half, and the distance it spans is counted as wire.
set kinds [dict create]
proc kind {inst} {
  set cell [$inst liberty_cell]
  if {$cell eq "NULL"} {
    return none
  }
  set name [get_name $cell]
  if {[dict exists $::kinds $name]} {
    return [dict get $::kinds $name]
  }
  if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
    dict set ::kinds $name macro
    return macro
  }
  set outputs 0
  set clocked 0
  foreach port [get_lib_pins -quiet $name/*] {
    if {[get_property $port direction] eq "output"} {
      incr outputs
    }
    if {[get_property $port is_register_clock]} {
      set clocked 1
    }
  }
  if {$outputs == 0} {
    set kind none
  } elseif {[string match sg13g2_slgcp* $name]} {
    set kind gate
  } elseif {$clocked} {
    set kind register
  } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    set kind buffer
  } elseif {[string match sg13g2_tie* $name]} {
    set kind tie
  } else {
    set kind logic
  }
  dict set ::kinds $name $kind
  return $kind
}

# Walk the netlist
proc pins_of {inst direction} {
  get_pins -quiet -of_objects $inst -filter "direction == $direction"
}

# Find the net of a pin
# The net of a top-level pin is looked up through its block terminal, because the
# pin itself reports none.
proc net_of {pin} {
  if {[$pin is_top_level_port]} {
    set db_net [[sta::sta_to_db_port [$pin port]] getNet]
    if {$db_net eq "NULL"} {
      return ""
    }
    return [sta::find_net [$db_net getName]]
  }
  set net [$pin net]
  if {$net eq "NULL"} {
    return ""
  }
  return $net
}

proc pin_owner {pin} {
  if {[$pin is_top_level_port]} {
    return ""
  }
  return [$pin instance]
}

# Skip the scan and reset pins
# Their networks reach every register, so they would tie each half to the whole chip.
proc skipped {pin} {
  expr {[$pin port_name] in {SCD SCE RESET_B}}
}

# Trace a clock net down to the registers
proc trace_clock {gates} {
  set registers [dict create]
  set clock_cells [dict create]
  set clock_nets [dict create]
  set strays [list]
  set queue [list]
  foreach gate $gates {
    dict set clock_cells $gate 1
    lappend queue [net_of [get_pins -of_objects $gate -filter "lib_pin_name == GCLK"]]
  }
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "" || [dict exists $clock_nets $net]} {
      continue
    }
    dict set clock_nets $net 1
    foreach pin [sta::net_pins $net] {
      if {[$pin is_driver] || [$pin is_top_level_port]} {
        continue
      }
      set inst [$pin instance]
      switch [kind $inst] {
        none {}
        register {
          if {[get_property [$pin liberty_port] is_register_clock]} {
            dict set registers $inst 1
          } else {
            lappend strays [get_full_name $pin]
          }
        }
        buffer - gate {
          if {[$pin port_name] in {A CLK}} {
            dict set clock_cells $inst 1
            foreach output [pins_of $inst output] {
              lappend queue [net_of $output]
            }
          } else {
            lappend strays [get_full_name $pin]
          }
        }
        default {
          lappend strays [get_full_name $pin]
        }
      }
    }
  }
  list [dict keys $registers] [dict keys $clock_cells] [dict keys $clock_nets] $strays
}

# Follow a driver through its repeaters to the cells and ports it reaches
proc out_tree {driver} {
  if {[dict exists $::trees $driver]} {
    return [dict get $::trees $driver]
  }
  set nets [list]
  set ends [list]
  set repeaters [list]
  set queue [list [net_of $driver]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "" || $net in $nets} {
      continue
    }
    lappend nets $net
    foreach pin [sta::net_pins $net] {
      if {$pin eq $driver || ([$pin is_driver] && ![$pin is_top_level_port])} {
        continue
      }
      if {[$pin is_top_level_port]} {
        if {[get_property $pin direction] eq "output"} {
          lappend ends $pin
        }
        continue
      }
      set inst [$pin instance]
      set kind [kind $inst]
      if {$kind eq "none"} {
        continue
      } elseif {$kind eq "buffer"} {
        lappend repeaters $inst
        lappend queue [net_of [pins_of $inst output]]
      } else {
        lappend ends $pin
      }
    }
  }
  set tree [list $nets $ends $repeaters]
  dict set ::trees $driver $tree
  return $tree
}
set trees [dict create]

# Walk from a load back through its repeaters to the first driver that is not one
proc root_of {load} {
  set net [net_of $load]
  set path [list]
  while {$net ne ""} {
    if {$net in $path} {
      error "repeater loop through [get_full_name $net]"
    }
    lappend path $net
    set driver ""
    foreach pin [sta::net_pins $net] {
      if {[$pin is_driver]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      return [list "" $path]
    }
    set inst [pin_owner $driver]
    if {$inst eq "" || [kind $inst] ne "buffer"} {
      return [list $driver $path]
    }
    set net [net_of [pins_of $inst input]]
  }
  list "" $path
}

proc member {object} {
  expr {$object ne "" && ([dict exists $::members $object] || [dict exists $::half_ports $object])}
}

# Whether a logic cell belongs to the half
# It does when every cell it reaches is in the half, or every cell that drives it is.
proc belongs {inst} {
  set reached 0
  set outside 0
  foreach output [pins_of $inst output] {
    foreach end [lindex [out_tree $output] 1] {
      if {[skipped $end]} {
        continue
      }
      incr reached
      if {![member [pin_owner $end]] && ![member $end]} {
        incr outside
      }
    }
  }
  if {$reached > 0 && $outside == 0} {
    return 1
  }
  set drivers 0
  foreach input [pins_of $inst input] {
    set root [lindex [root_of $input] 0]
    if {$root eq ""} {
      continue
    }
    set owner [pin_owner $root]
    if {$owner ne "" && [kind $owner] eq "tie"} {
      continue
    }
    incr drivers
    if {![member $owner] && ![member $root]} {
      return 0
    }
  }
  expr {$drivers > 0}
}

# Cells on the other side of an instance's functional pins
proc neighbours {inst} {
  set found [list]
  foreach pin [get_pins -of_objects $inst] {
    if {[skipped $pin] || [$pin is_pwr_gnd] || [get_property $pin direction] ni {input output}} {
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      foreach end [lindex [out_tree $pin] 1] {
        set owner [pin_owner $end]
        if {$owner ne ""} {
          lappend found $owner
        }
      }
    } else {
      set owner [pin_owner [lindex [root_of $pin] 0]]
      if {$owner ne ""} {
        lappend found $owner
      }
    }
  }
  return $found
}

# Locate cells and pins in um
proc location {inst} {
  set box [[sta::sta_to_db_inst $inst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc port_location {port} {
  set box [lindex [[lindex [[sta::sta_to_db_port [$port port]] getBPins] 0] getBoxes] 0]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Sum up a set of points
proc centroid {points} {
  if {[llength $points] == 0} {
    error "centroid of no points"
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    lassign $point x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}

proc bounds {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

# Add up the routed length of a net
# The wire is decoded path by path, so that a branch never adds the jump from the
# end of the previous path. Vias and patches add no length.
proc routed_length {net} {
  set db_net [sta::sta_to_db_net $net]
  set wire [$db_net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$db_net getITerms]] + [llength [$db_net getBTerms]] < 2} {
      lappend ::dangling [get_full_name $net]
      return 0.0
    }
    error "net [get_full_name $net] has no routed wire"
  }
  set decoder $::decoder
  $decoder begin $wire
  set length 0
  set previous ""
  while 1 {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set previous ""
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne ""} {
        incr length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
      }
      set previous $point
    }
  }
  expr {double($length) / $::dbu}
}
set decoder [odb::dbWireDecoder]
set dangling [list]
set dbu [$block getDbUnitsPerMicron]

# Set the class of nets, keeping the first of pins, bridge, other, internal
proc classify {nets class} {
  upvar net_class net_class
  set order {pins bridge other internal}
  foreach net $nets {
    if {[dict exists $net_class $net] && [lsearch $order [dict get $net_class $net]] <= [lsearch $order $class]} {
      continue
    }
    dict set net_class $net $class
  }
}

# Find the registers and memories a few logic levels past a cell outside the half
# Each comes with the nets on the way, so wire through logic that other blocks also use
# can be counted.
set reach_depth 4
proc reach {pin} {
  set start [pin_owner $pin]
  if {$start eq ""} {
    return {}
  }
  set upstream [expr {[get_property $pin direction] eq "output"}]
  set queue [list [list $start {} 0]]
  set seen [dict create $start 1]
  set found [list]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item inst path depth
    set kind [kind $inst]
    if {$kind in {register macro}} {
      lappend found $inst $path
      continue
    }
    if {$kind ne "logic" || $depth >= $::reach_depth} {
      continue
    }
    if {$upstream} {
      foreach input [pins_of $inst input] {
        lassign [root_of $input] root nets
        set owner [pin_owner $root]
        if {$owner ne "" && ![dict exists $seen $owner] && ![member $owner]} {
          dict set seen $owner 1
          lappend queue [list $owner [concat $path $nets] [expr {$depth + 1}]]
        }
      }
    } else {
      foreach output [pins_of $inst output] {
        lassign [out_tree $output] nets ends
        foreach end $ends {
          set owner [pin_owner $end]
          if {[skipped $end] || $owner eq "" || [dict exists $seen $owner] || [member $owner]} {
            continue
          }
          dict set seen $owner 1
          lappend queue [list $owner [concat $path $nets] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

# Find each half
set halves [list]
foreach direction {tx rx} {
  foreach port {a b h} {
    lappend halves ${direction}_$port
  }
}
set port_patterns [dict create a rmii_a_* b rmii_b_* h mii_*]
set half_data [dict create]

foreach half $halves {
  lassign [split $half _] direction port
  set gates [get_cells -quiet u_clocks.u_gate_mac_${direction}_$port.u_cell* -filter "ref_name =~ sg13g2_slgcp*"]
  if {[llength $gates] == 0} {
    error "no clock gate u_clocks.u_gate_mac_${direction}_$port in the layout"
  }

  # Trace the registers behind the gate and its clones
  lassign [trace_clock $gates] registers clock_cells clock_nets strays
  say "$half: [llength $gates] gate cells ([join [lmap gate $gates {get_full_name $gate}] {, }]),\
    [llength $registers] registers, [llength $clock_cells] clock cells, [llength $clock_nets] clock nets"
  if {[llength $registers] == 0} {
    error "$half: no register behind its gate"
  }
  if {[llength $strays] > 0} {
    say "$half: clock also reaches [llength $strays] pins that are no register clock, for example [lindex $strays 0]"
  }
  set named [llength [get_cells -quiet u_mac_$port.*]]
  set foreign [lsearch -all -inline -not [lmap reg $registers {get_full_name $reg}] u_mac_$port.*]
  say "$half: [expr {[llength $registers] - [llength $foreign]}] of the registers are named u_mac_$port.* (of $named)"
  if {[llength $foreign] > 0} {
    say "$half: [llength $foreign] are not, for example [join [lrange $foreign 0 3] {, }]"
  }

  # Find the half's own pins
  # A pin belongs to the half when its repeater chain ends at one of the half's registers.
  # A receive pin ends at the MAC's sampling registers on the ungated clock, and these
  # are taken into the half with the pin.
  set ::members [dict create]
  foreach reg $registers {
    dict set ::members $reg register
  }
  set ::half_ports [dict create]
  set pin_nets [dict create]
  foreach port_pin [get_ports -quiet [dict get $port_patterns $port]] {
    if {[get_property $port_pin direction] ne [expr {$direction eq "tx" ? "output" : "input"}]} {
      continue
    }
    set pin ""
    set bterm_net [[sta::sta_to_db_port $port_pin] getNet]
    if {$bterm_net ne "NULL"} {
      foreach candidate [sta::net_pins [sta::find_net [$bterm_net getName]]] {
        if {[$candidate is_top_level_port] && [get_full_name $candidate] eq [get_full_name $port_pin]} {
          set pin $candidate
        }
      }
    }
    if {$pin eq ""} {
      say "$half: port [get_full_name $port_pin] is connected to no net"
      continue
    }
    if {$direction eq "rx"} {
      lassign [out_tree $pin] nets ends
      set chain $nets
    } else {
      lassign [root_of $pin] root chain
      set ends [expr {$root eq "" ? {} : [list $root]}]
    }
    foreach end $ends {
      set owner [pin_owner $end]
      if {$owner ne "" && ![dict exists $::members $owner] && [kind $owner] eq "register"
          && [string match u_mac_$port.* [get_full_name $owner]]} {
        dict set ::members $owner stage
      }
      if {$owner ne "" && [dict exists $::members $owner]} {
        dict set ::half_ports $pin [get_full_name $port_pin]
        foreach net $chain {
          dict set pin_nets $net 1
        }
        break
      }
    }
  }
  if {[dict size $::half_ports] == 0} {
    error "$half: no pin matching [dict get $port_patterns $port] reaches its registers"
  }
  set stage [list]
  dict for {inst role} $::members {
    if {$role eq "stage"} {
      lappend stage $inst
    }
  }
  say "$half: pins [join [lsort [dict values $::half_ports]] { }], [llength $stage] ungated MAC registers at the pins"

  # Grow the logic around the registers
  set queue [list]
  foreach reg [dict keys $::members] {
    lappend queue {*}[neighbours $reg]
  }
  foreach pin [dict keys $::half_ports] {
    if {[get_property $pin direction] eq "input"} {
      set ends [lindex [out_tree $pin] 1]
    } else {
      set ends [list [lindex [root_of $pin] 0]]
    }
    foreach end $ends {
      lappend queue [pin_owner $end]
    }
  }
  set checked 0
  while {[llength $queue] > 0} {
    set queue [lassign $queue inst]
    if {$inst eq "" || [dict exists $::members $inst] || [kind $inst] ne "logic"} {
      continue
    }
    incr checked
    if {[belongs $inst]} {
      dict set ::members $inst logic
      lappend queue {*}[neighbours $inst]
    }
  }
  set logic [list]
  dict for {inst role} $::members {
    if {$role eq "logic"} {
      lappend logic $inst
    }
  }
  say "$half: [llength $logic] logic cells belong to it ($checked candidates checked)"

  # Sort the nets that the half drives or loads
  # A net of a repeater chain takes the class of its tree. A tree that only enters
  # the half counts the nets on the way to the half's own loads.
  set net_class [dict create]
  set repeaters [dict create]
  set far_registers [dict create]
  foreach inst [dict keys $::members] {
    foreach pin [get_pins -of_objects $inst] {
      if {[skipped $pin] || [$pin is_pwr_gnd] || [get_property $pin direction] ni {input output}} {
        continue
      }
      if {[net_of $pin] eq "" || [dict exists $clock_nets [net_of $pin]]} {
        continue
      }
      if {[get_property $pin direction] eq "output"} {
        lassign [out_tree $pin] nets ends tree_repeaters
        set others [list]
        foreach end $ends {
          if {![skipped $end] && ![member [pin_owner $end]] && ![member $end]} {
            lappend others $end
          }
        }
        if {[llength $others] == 0} {
          foreach repeater $tree_repeaters {
            dict set repeaters $repeater 1
          }
        }
      } else {
        lassign [root_of $pin] root nets
        set others [expr {$root eq "" || [member [pin_owner $root]] || [member $root] ? {} : [list $root]}]
      }
      set class internal
      foreach net $nets {
        if {[dict exists $pin_nets $net]} {
          set class pins
        }
      }
      set bridge_nets [list]
      if {$class ne "pins" && [llength $others] > 0} {
        set class other
        foreach other $others {
          foreach {reached path} [reach $other] {
            dict set far_registers $reached 1
            if {[string match u_port_$port.* [get_full_name $reached]]} {
              set class bridge
              lappend bridge_nets {*}$path
            }
          }
        }
      }
      classify $nets $class
      classify $bridge_nets bridge
    }
  }

  # Count the repeaters of the pin chains with the half
  foreach net [dict keys $pin_nets] {
    foreach pin [sta::net_pins $net] {
      set owner [pin_owner $pin]
      if {[$pin is_driver] && $owner ne "" && [kind $owner] eq "buffer"} {
        dict set repeaters $owner 1
      }
    }
  }

  # Measure the routed wire by class
  set lengths [dict create internal 0.0 pins 0.0 bridge 0.0 other 0.0 clock 0.0]
  set counts [dict create internal 0 pins 0 bridge 0 other 0 clock 0]
  dict for {net class} $net_class {
    dict set lengths $class [expr {[dict get $lengths $class] + [routed_length $net]}]
    dict incr counts $class
  }
  foreach net $clock_nets {
    dict set lengths clock [expr {[dict get $lengths clock] + [routed_length $net]}]
    dict incr counts clock
  }
  if {[llength $::dangling] > 0} {
    say "$half: [llength $::dangling] nets have a driver and nothing else: [join $::dangling {, }]"
    set ::dangling [list]
  }
  say "$half: routed wire um [join [lmap {class length} $lengths {format "%s %.0f (%d nets)" $class $length [dict get $counts $class]}] {, }]"

  # Place the half against its pins
  set points [lmap inst [dict keys $::members] {location $inst}]
  lassign [centroid $points] x y
  lassign [bounds $points] x0 y0 x1 y1
  lassign [centroid [lmap inst $registers {location $inst}]] reg_x reg_y
  lassign [centroid [lmap pin [dict keys $::half_ports] {port_location $pin}]] pin_x pin_y
  set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
  say [format "%s: centroid %.0f %.0f (registers %.0f %.0f), box %.0f %.0f to %.0f %.0f, pins at %.0f %.0f, %.0f um apart" \
    $half $x $y $reg_x $reg_y $x0 $y0 $x1 $y1 $pin_x $pin_y $distance]
  set groups [dict create]
  foreach inst [dict keys $far_registers] {
    regexp {^([^.\[$]+)} [get_full_name $inst] -> group
    dict lappend groups $group [location $inst]
  }
  if {[dict size $far_registers] > 0} {
    lassign [centroid [lmap inst [dict keys $far_registers] {location $inst}]] far_x far_y
    say [format "%s: %d registers outside, within %d logic levels, centred at %.0f %.0f" \
      $half [dict size $far_registers] $reach_depth $far_x $far_y]
    set ranked [lsort -command {apply {{a b} {expr {[llength [lindex $b 1]] - [llength [lindex $a 1]]}}}} \
      [lmap {group points} $groups {list $group $points}]]
    foreach entry [lrange $ranked 0 11] {
      lassign $entry group points
      lassign [centroid $points] group_x group_y
      say [format "%s:   %-20s %4d at %.0f %.0f" $half $group [llength $points] $group_x $group_y]
    }
  }
  foreach gate $gates {
    lassign [location $gate] gate_x gate_y
    say [format "%s: gate %s at %.0f %.0f" $half [get_full_name $gate] $gate_x $gate_y]
  }

  dict set half_data $half [dict create registers $registers stage $stage logic $logic repeaters [dict keys $repeaters] \
    clock_cells $clock_cells pin_nets [dict keys $pin_nets] lengths $lengths \
    centroid [list $x $y] box [list $x0 $y0 $x1 $y1] pins [list $pin_x $pin_y] distance $distance]
}

# Sum the power of cells
proc cells_power {insts} {
  set total 0.0
  foreach inst $insts {
    set total [expr {$total + [lindex [sta::instance_power $inst $::scene] 3]}]
  }
  return $total
}

# Estimate the switching power of wire capacitance
# The toggle rate is taken as half the transition density, so each pair of transitions
# charges the wire once, which matches what report_power counts for a net.
proc wire_power {nets} {
  set total 0.0
  foreach net $nets {
    set driver ""
    foreach pin [sta::net_pins $net] {
      if {[$pin is_driver]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      error "net [get_full_name $net] has no driver"
    }
    set density [lindex [get_property $driver activity] 0]
    set wire_cap [$net wire_capacitance $::scene max]
    set total [expr {$total + $wire_cap * $::volts * $::volts * $density / 2.0}]
  }
  return $total
}

# Rate the power with each activity trace
set std_cells [list]
foreach inst [get_cells *] {
  if {[kind $inst] ni {none macro}} {
    lappend std_cells $inst
  }
}
set powers [dict create]
set totals [dict create]
foreach run {workload idle} {
  set saif [dict get $saif_files $run]
  say "reading $saif"
  read_saif -scope power_trace/bench/dut $saif
  set total [cells_power $std_cells]
  dict set totals $run $total
  say [format "%s: standard cells %.3f mW over %d cells" $run [expr {$total * 1e3}] [llength $std_cells]]
  foreach half $halves {
    set data [dict get $half_data $half]
    set cells [concat [dict get $data registers] [dict get $data stage] [dict get $data logic] [dict get $data repeaters]]
    dict set powers $half $run cells [cells_power $cells]
    dict set powers $half $run clock [cells_power [dict get $data clock_cells]]
    dict set powers $half $run wire [wire_power [dict get $data pin_nets]]
    say [format "%s %s: cells %.1f uW, clock cells %.1f uW, pin wires %.2f uW" $half $run \
      [expr {[dict get $powers $half $run cells] * 1e6}] [expr {[dict get $powers $half $run clock] * 1e6}] \
      [expr {[dict get $powers $half $run wire] * 1e6}]]
  }
}

# Write the table
set table_file $out_dir/mac_placement.txt
set table [open $table_file w]
puts $table "layout $layout"
puts $table "parasitics $spef"
puts $table "activity workload [dict get $saif_files workload], idle [dict get $saif_files idle]"
puts $table [format "corner %s, standard cells %.3f mW workload, %.3f mW idle" $corner \
  [expr {[dict get $totals workload] * 1e3}] [expr {[dict get $totals idle] * 1e3}]]
puts $table ""
puts $table [format "%-5s %9s %5s %9s %11s %23s %11s %8s   %8s %8s %8s %8s %8s" \
  half registers logic repeaters centroid box pins distance internal pins bridge other clock]
puts $table [format "%-5s %9s %5s %9s %11s %23s %11s %8s   %8s %8s %8s %8s %8s" \
  "" "" "" "" um um um um "wire um" "" "" "" ""]
foreach half $halves {
  set data [dict get $half_data $half]
  lassign [dict get $data centroid] x y
  lassign [dict get $data box] x0 y0 x1 y1
  lassign [dict get $data pins] pin_x pin_y
  set lengths [dict get $data lengths]
  puts $table [format "%-5s %9d %5d %9d %11s %23s %11s %8.0f   %8.0f %8.0f %8.0f %8.0f %8.0f" \
    $half [expr {[llength [dict get $data registers]] + [llength [dict get $data stage]]}] \
    [llength [dict get $data logic]] [llength [dict get $data repeaters]] \
    [format %.0f,%.0f $x $y] [format "%.0f,%.0f-%.0f,%.0f" $x0 $y0 $x1 $y1] [format %.0f,%.0f $pin_x $pin_y] \
    [dict get $data distance] [dict get $lengths internal] [dict get $lengths pins] [dict get $lengths bridge] \
    [dict get $lengths other] [dict get $lengths clock]]
}
puts $table ""
puts $table [format "%-5s %10s %10s %10s %10s %10s %10s" half cells cells clock clock "pin wire" "pin wire"]
puts $table [format "%-5s %10s %10s %10s %10s %10s %10s" "" workload idle workload idle workload idle]
puts $table [format "%-5s %10s %10s %10s %10s %10s %10s" "" uW uW uW uW uW uW]
foreach half $halves {
  puts $table [format "%-5s %10.2f %10.2f %10.2f %10.2f %10.3f %10.3f" $half \
    [expr {[dict get $powers $half workload cells] * 1e6}] [expr {[dict get $powers $half idle cells] * 1e6}] \
    [expr {[dict get $powers $half workload clock] * 1e6}] [expr {[dict get $powers $half idle clock] * 1e6}] \
    [expr {[dict get $powers $half workload wire] * 1e6}] [expr {[dict get $powers $half idle wire] * 1e6}]]
}
puts $table ""
puts $table "Cells are the registers, logic and repeaters of the half, clock is its gate with the buffers behind it,"
puts $table "both summed from sta::instance_power (internal, switching of the nets a cell drives, leakage)."
puts $table "Pin wire is C_wire * V^2 * f on the nets between the half and its pins, V = $volts V, with f the"
puts $table "rate of rising edges (half the SAIF transition density) and C_wire from the parasitics."
close $table
say "wrote $table_file"
set table [open $table_file]
puts [read $table]
close $table
puts "Session mac: done"
