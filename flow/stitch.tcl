# Gabbro-MRP scan chains
source flow/load.tcl
load_stage 6_place
set block [ord::get_db_block]
set db [ord::get_db]

set lockup_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster [lindex $tie_high 0]]
set buffer_master [$db findMaster sg13g2_buf_2]
set first_stage_pattern {*u_sync_*.stage1*}

# Find the clock branch of a clock pin through buffers
# In shift mode every branch comes from clk_core, but the gates and muxes sit
# at different depths, so a branch is named by the cell that drives it.
proc clock_branch {iterm} {
  set net [$iterm getNet]
  while 1 {
    if {$net eq "NULL"} {
      error "[[$iterm getInst] getName] has an open clock pin"
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      error "[[$iterm getInst] getName] is clocked through the inverter [$driver getName]"
    }
    if {![string match sg13g2_buf_* $master]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Index a point on a Hilbert curve of 1024 by 1024 cells over the die
proc hilbert {x y} {
  set n 1024
  set d 0
  for {set s [expr {$n / 2}]} {$s > 0} {set s [expr {$s / 2}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    incr d [expr {$s * $s * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$n - 1 - $x}]
        set y [expr {$n - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $d
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc plain {inst} {
  string map {\\ ""} [$inst getName]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Collect the scan flip-flops by clock branch
set die [$block getDieArea]
set step_x [expr {[$die dx] / 1024.0 + 1}]
set step_y [expr {[$die dy] / 1024.0 + 1}]
set branches [dict create]
set branch_of [dict create]
set flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  set branch [clock_branch [$inst findITerm CLK]]
  lassign [centre $inst] x y
  set index [hilbert [expr {int(($x - [$die xMin]) / $step_x)}] [expr {int(($y - [$die yMin]) / $step_y)}]]
  dict lappend branches $branch [list $index $inst]
  dict set branch_of [$inst getName] $branch
  incr flops
}
puts "Scan flip-flops: $flops on [dict size $branches] clock branches"

# Pair each synchronizer's first stage with its second
# The first stage must pass the chain straight to its own second stage. Ending
# a chain on it, or hanging a lockup latch on it, gives the first stage a load
# that the crossings check rejects.
set second_stage [dict create]
foreach inst [$block getInsts] {
  if {![string match $first_stage_pattern [$inst getName]] || [[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  set loads [list]
  foreach pin [[[$inst findITerm Q] getNet] getITerms] {
    if {[$pin isInputSignal]} {
      lappend loads $pin
    }
  }
  set load [lindex $loads 0]
  if {[llength $loads] != 1 || [[$load getMTerm] getName] ne "D" || [[[$load getInst] getMaster] findMTerm SCD] eq "NULL"} {
    error "synchronizer stage [$inst getName] does not feed exactly one flip-flop"
  }
  set next [$load getInst]
  if {[dict get $branch_of [$inst getName]] ne [dict get $branch_of [$next getName]]} {
    error "synchronizer stages [$inst getName] and [$next getName] are on different clock branches"
  }
  dict set second_stage [$inst getName] $next
}
puts "Synchronizer first stages: [dict size $second_stage]"

# Order the branches by the mean curve index of their flip-flops
set centres [list]
dict for {branch members} $branches {
  set sum 0
  foreach member $members {
    incr sum [lindex $member 0]
  }
  lappend centres [list [expr {$sum / [llength $members]}] $branch]
}

# Order each branch along the curve, from its end nearer the last branch
# A first stage and its second stay together as one unit.
set seconds [lmap inst [dict values $second_stage] {$inst getName}]
set units [list]
set last_point ""
foreach entry [lsort -integer -index 0 $centres] {
  set branch [lindex $entry 1]
  set members [lmap member [lsort -integer -index 0 [dict get $branches $branch]] {lindex $member 1}]
  if {$last_point ne "" && [distance $last_point [centre [lindex $members end]]] < [distance $last_point [centre [lindex $members 0]]]} {
    set members [lreverse $members]
  }
  set last_point [centre [lindex $members end]]
  foreach inst $members {
    if {[$inst getName] in $seconds} {
      continue
    }
    if {[dict exists $second_stage [$inst getName]]} {
      lappend units [list $inst [dict get $second_stage [$inst getName]]]
    } else {
      lappend units [list $inst]
    }
  }
}

# Cut the order into chains of equal length
# Where a pair would straddle a cut, the next single flip-flop is taken ahead
# of it, so no chain ends on a first stage.
set short [expr {$flops / $scan_chains}]
set long_chains [expr {$flops % $scan_chains}]
set chains [list]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$short + ($chain < $long_chains)}]
  set members [list]
  while {[llength $members] < $length} {
    set unit [lindex $units 0]
    if {[llength $members] + [llength $unit] <= $length} {
      set units [lrange $units 1 end]
    } else {
      set single [lsearch -exact [lmap candidate $units {llength $candidate}] 1]
      if {$single < 0} {
        error "no single flip-flop left to fill chain $chain"
      }
      set unit [lindex $units $single]
      set units [lreplace $units $single $single]
    }
    lappend members {*}$unit
  }
  lappend chains $members
}
if {[llength $units] > 0 || [llength [concat {*}$chains]] != $flops} {
  error "chains hold [llength [concat {*}$chains]] of $flops flip-flops"
}

# Disconnect the tie cells from the scan outputs
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach pin [$net getITerms] {
    set inst [$pin getInst]
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
      error "scan_out\[$chain\] is driven by [$inst getName], not a tie cell"
    }
    $pin disconnect
    odb::dbInst_destroy $inst
  }
}

# Enable every scan flip-flop from scan_en
set scan_enable [[$block findBTerm scan_en] getNet]
foreach chain $chains {
  foreach inst $chain {
    [$inst findITerm SCE] connect $scan_enable
  }
}

# Stitch each chain
# A lockup latch goes between flip-flops on different clock branches. It is
# clocked by the launching branch and open while that clock is low, so the
# receiving flip-flop still takes the old bit if its branch arrives late.
set report [open $reports/7_scan_chains.txt w]
puts $report "# chain INDEX FLOPS LOCKUPS SCAN_IN SCAN_OUT, then flop or lockup INSTANCE CLOCK_BRANCH in shift order"
set lockups 0
set wire_length 0
set lengths [list]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members [lindex $chains $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set lines [list]
  set count 0
  set previous ""
  set data [$scan_in getNet]
  set point [list [[$scan_in getBBox] xMin] [[$scan_in getBBox] yMin]]

  # Take the scan input through a buffer at its pin
  # Inputs that the RTL leaves unread get no buffer from the placement stage.
  set port_buffer ""
  foreach iterm [$data getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer eq ""} {
    set port_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
    [$port_buffer findITerm A] connect $data
    [$port_buffer findITerm X] connect [odb::dbNet_create $block "scan_in_buffered_$chain"]
    set pin [$scan_in getBBox]
    set core [$block getCoreArea]
    $port_buffer setLocation [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}] \
      [expr {[$core yMax] - [$buffer_master getHeight]}]
    $port_buffer setPlacementStatus PLACED
  }
  set data [[$port_buffer findITerm X] getNet]
  foreach inst $members {
    set branch [dict get $branch_of [$inst getName]]
    if {$previous ne "" && [dict get $branch_of [$previous getName]] ne $branch} {
      set name "scan_lockup_${chain}_$count"
      set latch [odb::dbInst_create $block $lockup_master $name]
      set tie [odb::dbInst_create $block $tie_master ${name}_tie]
      set high [odb::dbNet_create $block ${name}_reset_n]
      set output [odb::dbNet_create $block ${name}_q]
      [$latch findITerm D] connect $data
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm RESET_B] connect $high
      [$tie findITerm [lindex $tie_high 1]] connect $high
      [$latch findITerm Q] connect $output
      foreach cell [list $latch $tie] {
        $cell setLocation {*}[$previous getLocation]
        $cell setPlacementStatus PLACED
      }
      lappend lines "lockup $name [dict get $branch_of [$previous getName]]"
      set data $output
      incr count
    }
    [$inst findITerm SCD] connect $data
    lappend lines "flop [plain $inst] $branch"
    set wire_length [expr {$wire_length + [distance $point [centre $inst]]}]
    set point [centre $inst]
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block "scan_q_${chain}_[llength $lines]"]
    }
    set data [$q getNet]
    set previous $inst
  }

  # Drive the scan output through a buffer at its pin
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $data
  [$buffer findITerm X] connect [$scan_out getNet]
  set pin [$scan_out getBBox]
  set core [$block getCoreArea]
  $buffer setLocation [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}] \
    [expr {[$core yMax] - [$buffer_master getHeight]}]
  $buffer setPlacementStatus PLACED
  set wire_length [expr {$wire_length + [distance $point [list [$pin xMin] [$pin yMin]]]}]

  puts $report "chain $chain [llength $members] $count [$scan_in getName] [$scan_out getName]"
  puts $report [join $lines \n]
  incr lockups $count
  lappend lengths [llength $members]
  puts "Chain $chain: [llength $members] flip-flops, $count lockup latches, from [plain [lindex $members 0]] to [plain [lindex $members end]]"
}
close $report
puts [format "Stitched %d chains, lengths %s, %d lockup latches, %.0f um of chain wire estimated" \
  $scan_chains $lengths $lockups [microns $wire_length]]

# Read the constraints with scan_en free, so that its tree gets buffered
set ::scan_en_free 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
estimate_parasitics -placement

# Buffer scan_en and the long chain wires
# The scan_en tree is then repaired for setup at the core period, which the
# flow times with scan_en free. That budget is tighter than its own in shift.
repair_design
repair_timing -setup -setup_margin 0.1 -sequence "unbuffer,sizeup,swap,buffer"

# Legalize the new cells
detailed_placement
check_placement -verbose
global_connect
check_supply_pins
check_constraints 7

# Report the stage
estimate_parasitics -placement
set summary [open $reports/7_stitch.txt w]
puts $summary "scan_chains $scan_chains"
puts $summary "chain_flops $lengths"
puts $summary "lockup_latches $lockups"
puts $summary [format "chain_wire_um %.0f" [microns $wire_length]]
puts $summary "wns_scan_en_free_ns [sta::format_time [sta::worst_slack_cmd max] 3]"
puts $summary "hold_scan_en_free_ns [sta::format_time [sta::worst_slack_cmd min] 3]"
close $summary
puts [read [open $reports/7_stitch.txt]]

write_stage 7_stitch
write_verilog $build/7_stitch.v.part
file rename -force $build/7_stitch.v.part $build/7_stitch.v
