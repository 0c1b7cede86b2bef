# Gabbro-MRP clock tree
source flow/backend.tcl
load_corners 7_stitch
set block [ord::get_db_block]
set db [ord::get_db]

# Read the constraints with ideal clocks
# scan_en stays free in the flow, so that the shift paths get hold repair too.
set ::scan_en_free 1
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Find the clock entry
set clock_port [$block findBTerm clk_core]
set pin_box [lindex [[lindex [$clock_port getBPins] 0] getBoxes] 0]
set entry_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]

# Place the dividers and clock multiplexers under the entry
# The rows nearest the north edge take them, in a block centred on the pin.
set root_cells [list]
foreach inst [$block getInsts] {
  if {[string match u_clocks.* [$inst getName]] && ![string match *u_gate_* [$inst getName]]} {
    lappend root_cells [list [$inst getName] $inst]
  }
}
set root_cells [lmap entry [lsort -index 0 $root_cells] {lindex $entry 1}]
set width 0
foreach inst $root_cells {
  incr width [[$inst getMaster] getWidth]
}
set row_width [expr {$width / $root_rows + [dbu 6]}]
set top_rows [list]
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  set row_end [expr {$row_x + [$row getSiteCount] * [[$row getSite] getWidth]}]
  if {$row_x <= $entry_x - $row_width && $row_end >= $entry_x + $row_width} {
    lappend top_rows [list $row_y $row]
  }
}
set top_rows [lmap entry [lsort -integer -decreasing -index 0 $top_rows] {lindex $entry 1}]
set queue $root_cells
foreach row [lrange $top_rows 0 [expr {$root_rows - 1}]] {
  lassign [$row getOrigin] row_x row_y
  set site_width [[$row getSite] getWidth]
  set x [expr {$row_x + (($entry_x - $row_width / 2 - $row_x) / $site_width) * $site_width}]
  set limit [expr {$x + $row_width}]
  while {[llength $queue] > 0 && $x + [[[lindex $queue 0] getMaster] getWidth] <= $limit} {
    set inst [lindex $queue 0]
    set queue [lrange $queue 1 end]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth] + $site_width}]
  }
}
if {[llength $queue] > 0} {
  error "[llength $queue] clock cells left over under the entry"
}
puts "Placed [llength $root_cells] clock cells under clk_core"

# Note that they stay fixed through the tree, because the tree builder
# otherwise moves a multiplexer that roots a clock to the middle of its sinks.

# Split a list of {x y iterm} into groups by halving the longer side
# until each group is within the count and span of a regional tree
# Registers on both sides of an SRAM are split first, whatever their count,
# because no vertical wire crosses a macro and the leaf net to the far side
# detours around the bank, with a slow edge at its end. A gap counts as
# crossing an SRAM where it spans over half of the macro's height, since the
# SRAM's own clock pin lies just inside its outline. A gate under 128
# registers is then split only where it is wider than a regional tree, at the
# widest gap along the longer side. A MAC gate is split there only where
# the gap is wider than 400 um, since clones of the MAC gates by count
# lengthened the divided clocks' insertion, and a clone beside a few far
# registers near the centre does not.
proc sink_clusters {sinks max_count max_span} {
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]]
  set height [microns [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  set sorted [lsort -integer -index 1 $sinks]
  set left [tcl::mathfunc::min {*}$xs]
  set right [tcl::mathfunc::max {*}$xs]
  set gap 0
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    set low [lindex $sorted [expr {$i - 1}] 1]
    set high [lindex $sorted $i 1]
    if {$high - $low <= $gap} {
      continue
    }
    foreach box $::macro_boxes {
      lassign $box box_left box_bottom box_right box_top
      set covered [expr {min($high, $box_top) - max($low, $box_bottom)}]
      if {$covered > ($box_top - $box_bottom) / 2 && $box_left < $right && $box_right > $left} {
        set gap [expr {$high - $low}]
        set half $i
      }
    }
  }
  if {$gap > 0} {
    return [concat [sink_clusters [lrange $sorted 0 [expr {$half - 1}]] $max_count $max_span] \
      [sink_clusters [lrange $sorted $half end] $max_count $max_span]]
  }

  if {(max($width, $height) <= $max_span || (!$::split_small && [llength $sinks] >= 128)) && ([llength $sinks] < 128 || [llength $sinks] <= $max_count)} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  if {[llength $sinks] < 128} {
    set gap -1
    for {set i 1} {$i < [llength $sorted]} {incr i} {
      set step [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
      if {$step > $gap} {
        set gap $step
        set half $i
      }
    }
    if {!$::split_small && $gap <= [dbu $::mac_split_gap]} {
      return [list $sinks]
    }
  }
  concat [sink_clusters [lrange $sorted 0 [expr {$half - 1}]] $max_count $max_span] \
    [sink_clusters [lrange $sorted $half end] $max_count $max_span]
}

# Note the SRAM outlines that the gated branches must not cross
set ::macro_boxes [list]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Clone the root gates of wide branches, and place every gate at the middle
# of its registers
# The ungated trunk then carries clk_core to every region, and each gate
# starts a short local tree, so that all gated branches have the same
# structure above their gate. A gate whose registers spread over more than a
# regional tree serves gets a clone for each group of them, on the same
# enable, so the unit is still gated as one. An SRAM's clock pins go with the
# group around them. The median keeps a few far registers from pulling a gate.
set gates [list]
foreach gate [$block getInsts] {
  if {![string match u_clocks.u_gate_* [$gate getName]]} {
    continue
  }
  set output [[$gate findITerm GCLK] getNet]
  set sinks [list]
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      lassign [iterm_xy $iterm] x y
      lappend sinks [list $x $y $iterm]
    }
  }
  set ::split_small [expr {![string match *u_gate_mac_* [$gate getName]]}]
  set clusters [sink_clusters $sinks $gate_cluster_size $gate_cluster_span]
  set index 0
  foreach cluster $clusters {
    if {$index == 0} {
      set inst $gate
    } else {
      set inst [odb::dbInst_create $block [$gate getMaster] [$gate getName]_$index]
      foreach pin {CLK GATE SCE} {
        [$inst findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      foreach supply {VDD VSS} {
        [$inst findITerm $supply] connect [$block findNet $supply]
      }
      set net [odb::dbNet_create $block [$output getName]_$index]
      $net setSigType CLOCK
      [$inst findITerm GCLK] connect $net
      foreach sink $cluster {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $net
      }
    }
    set x [lindex [lsort -integer [lmap sink $cluster {lindex $sink 0}]] [expr {[llength $cluster] / 2}]]
    set y [lindex [lsort -integer [lmap sink $cluster {lindex $sink 1}]] [expr {[llength $cluster] / 2}]]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend gates $inst
    puts [format "Gate %s at %.0f %.0f um for %d sinks" [$inst getName] [microns $x] [microns $y] [llength $cluster]]
    incr index
  }
}
detailed_placement

# Size up the dividers
# Each divider drives its multiplexer and its own logic, and a weak flip-flop
# puts a slow edge at the root of its divided clock.
foreach inst $root_cells {
  if {[string match *div* [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    $inst swapMaster [$db findMaster $divider_cell]
  }
}

# Keep the dividers' own logic off their clock outputs
# The enable decode and the feedback sit among their units, and their wire
# would slow the edge that every divided register sees. A small buffer beside
# each divider takes them, so that the divider drives its multiplexer alone.
foreach divider {div2 div4} {
  set flop [clock_cell *u_clocks*${divider}*]
  set output [[$flop findITerm Q] getNet]
  set loads [list]
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && ![string match *u_mux_* [[$iterm getInst] getName]]} {
      lappend loads [get_pins [string map {\\ ""} [pin_name $iterm]]]
    }
  }
  lassign [iterm_xy [$flop findITerm Q]] x y
  insert_buffer -net [$output getName] -load_pins $loads -buffer_cell $divider_load_buffer \
    -location [list [microns $x] [microns [expr {$y - [dbu 4]}]]] -buffer_name clock_divider_load -net_name clock_divider_load_net
}

# Take the SRAM clock pins off their gated nets
# They are hung on an earlier tap once the tree is built.
set sram_clocks [dict create]
foreach inst [find_macros *] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {A_CLK B_CLK} && [$iterm getNet] ne "NULL"} {
      dict lappend sram_clocks [[$iterm getNet] getName] $iterm
      $iterm disconnect
    }
  }
}

# Build the tree
# Every buffer drives at most 8 loads, the fanout limit of the kit.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter \
  -balance_levels \
  -distance_between_buffers $buffer_distance -apply_ndr none
set_propagated_clock [all_clocks]

# Move each root buffer of the tree builder to its driver
# The builder puts it at the middle of the sinks, and the port or multiplexer
# ahead of it would then drive the whole way there. The buffer drives that
# wire instead.
foreach root [list [port_net clk_core] {*}[lmap pattern {rmii mii apb} {[[clock_cell *u_clocks*u_mux_${pattern}*] findITerm X] getNet}]] {
  if {[llength [$root getBTerms]] > 0} {
    set box [[lindex [$root getBTerms] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {[$box yMin] - [dbu 10]}]
  } else {
    foreach iterm [$root getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        lassign [iterm_xy $iterm] x y
      }
    }
  }
  foreach iterm [$root getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && [string match clkbuf_0_* [$inst getName]]} {
      $inst setLocation $x $y
      puts "Moved [$inst getName] to its driver on [$root getName]"
    }
  }
}

# Take out the tree builder's delay buffers on clk_core
# It pads every gated branch to its own estimate of the deepest one, which
# came out up to a nanosecond later than the deepest branch once timed. The
# branches are balanced below on timed arrivals instead. The divided trees
# keep theirs, because there they also repeat the long wires to the strips.
set delay_buffers [lmap cell [get_cells delaybuf_*_clk_core] {get_full_name $cell}]
puts "Removing [llength $delay_buffers] delay buffers of the tree builder"
if {[llength $delay_buffers] > 0} {
  remove_buffers {*}$delay_buffers
}

# Move each leaf buffer to the middle of its registers
# The builder keeps its buffers off the macros and can push one to the far
# side of an SRAM, away from registers in a channel, so that its leaf net
# runs hundreds of microns to them and their clock pins see a slow edge. The
# buffer moves to the median of its registers and its dummy loads go with it,
# which puts the long wire ahead of the buffer, where the edge is sharpened
# again, without another level in the branch.
set leaves [list]
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} {
    continue
  }
  set sinks [list]
  set dummies [list]
  set leaf 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match clkload* [$inst getName]]} {
      lappend dummies $inst
    } elseif {[[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential]} {
      set leaf 0
    } else {
      lappend sinks $iterm
    }
  }
  if {$leaf && [llength $sinks] > 0} {
    lappend leaves [list [$driver getInst] $net $sinks $dummies]
  }
}
set moved 0
foreach leaf $leaves {
  lassign $leaf buffer net sinks dummies
  set xs [lsort -integer [lmap iterm $sinks {lindex [iterm_xy $iterm] 0}]]
  set ys [lsort -integer [lmap iterm $sinks {lindex [iterm_xy $iterm] 1}]]
  set x [lindex $xs [expr {[llength $xs] / 2}]]
  set y [lindex $ys [expr {[llength $ys] / 2}]]
  lassign [$buffer getLocation] buffer_x buffer_y
  if {abs($x - $buffer_x) + abs($y - $buffer_y) < [dbu $leaf_move_distance]} {
    continue
  }
  set parent [[[$buffer findITerm A] getNet] getFirstOutput]
  if {$parent ne "NULL"} {
    lassign [iterm_xy $parent] parent_x parent_y
    set before [expr {abs($parent_x - $buffer_x) + abs($parent_y - $buffer_y)}]
    set after [expr {abs($parent_x - $x) + abs($parent_y - $y)}]
    if {$after > $before + [dbu $leaf_move_distance]} {
      continue
    }
  }
  foreach inst [concat [list $buffer] $dummies] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  incr moved
}
puts "Moved $moved of [llength $leaves] leaf buffers to their registers"

# Move far registers to a nearer leaf of the same gate
# A leaf whose registers lie in two places keeps the larger group. The
# others go to a leaf of the same local tree, at the same level.
proc tree_root {inst} {
  while {[string match clkbuf_* [$inst getName]]} {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return [[[$inst findITerm A] getNet] getName]
    }
    set inst [$driver getInst]
  }
  $inst getName
}
set siblings [dict create]
foreach leaf $leaves {
  dict lappend siblings [tree_root [lindex $leaf 0]] [lindex $leaf 0]
}
set rehung 0
foreach leaf $leaves {
  lassign $leaf buffer net sinks dummies
  lassign [$buffer getLocation] buffer_x buffer_y
  foreach iterm $sinks {
    lassign [iterm_xy $iterm] x y
    set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
    if {$distance < [dbu $leaf_move_distance]} {
      continue
    }
    set best ""
    foreach other [dict get $siblings [tree_root $buffer]] {
      set other_net [[$other findITerm X] getNet]
      if {$other eq $buffer || [llength [$other_net getITerms]] > $cluster_size} {
        continue
      }
      lassign [$other getLocation] other_x other_y
      set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
      if {$other_distance < $distance / 2} {
        set distance $other_distance
        set best $other_net
      }
    }
    if {$best ne ""} {
      $iterm disconnect
      $iterm connect $best
      incr rehung
    }
  }
}
puts "Hung $rehung registers on a nearer leaf of their gate"
detailed_placement

# Buffer the long wires that the moves leave
repair_clock_nets -max_wire_length $clock_wire_length
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
report_cts

# Keep every clock net within the fanout limit
set tree_nets [list]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" || [string match clknet_* [$net getName]]} {
    lappend tree_nets $net
  }
}
split_clock_fanout $tree_nets

# Find the trees of each domain
set core_tree [clock_nets [port_net clk_core]]
set mux_nets [dict create]
foreach domain {rmii mii apb} {
  dict set mux_nets $domain [[[clock_cell *u_clocks*u_mux_${domain}*] findITerm X] getNet]
}

# Clock the dividers from a buffer on the port
# A divided clock's registers see the divider's clock to output and the
# multiplexer on top of a tree as long as clk_core's, so the dividers, which
# sit beside the entry, take the clock from one buffer of their own on the
# port's net, the earliest point of the tree.
set divider_pins [list]
foreach divider {div2 div4} {
  set clock_pin [[clock_cell *u_clocks*${divider}*] findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect [port_net clk_core]
  lappend divider_pins [get_pins [string map {\\ ""} [pin_name $clock_pin]]]
}
estimate_parasitics -placement
insert_buffer -net clk_core -load_pins $divider_pins -buffer_cell $tap_buffer \
  -location [pin_centroid $divider_pins] -buffer_name clock_divider -net_name clock_divider_net
estimate_parasitics -placement

# Bring every branch to one arrival in its domain
# Each gated branch, the always-on registers of clk_core and the divided
# trees are branches. The core branches go to a common arrival near the
# latest of them, and the branches of each divided clock to the latest of
# their gated branches, which the divider's clock to output and the
# multiplexer set later.
# The bridges' branches, whose registers exchange words with the MACs, go
# part of the way towards the divided clocks, so that both the core's skew
# and the crossing skew stay within their target. Early branches get
# buffers of one type, so that every branch keeps the cells of the tree
# builder and the skew tracks over the corners. Lockup latches count as
# sinks of their branch.
set plan [branch_plan]
dict with plan {}
# Hang each SRAM ahead of the flip-flops of its domain
# The taps go in before the branches are balanced, so that their load is
# counted, and they follow their branch when buffers go ahead of its gate.
set jobs [list]
foreach inst [find_macros *] {
  set pins [list]
  set gate_net ""
  dict for {net iterms} $sram_clocks {
    foreach iterm $iterms {
      if {[$iterm getInst] eq $inst} {
        lappend pins $iterm
        set gate_net [$block findNet $net]
      }
    }
  }
  set domain_mean [mean_flop_arrival [list $gate_net]]
  set name clock_tap_[string map {. _} [regsub {\.u_mem$} [$inst getName] ""]]
  lappend jobs [list $name $pins [clock_nets $gate_net] [expr {$domain_mean - $sram_advance}]]
}

# Match each forwarded clock to its domain
# The output buffer of the port takes a tap of its domain's tree, so that the
# edge at the pin comes with the registers' target. The RMII clocks are aimed a
# quarter nanosecond early, because routing to the west and east edges adds to
# their branches and the outputs' hold counts from that edge, while their
# inputs keep 1 ns of hold. The MII inputs have none, so those clocks are not.
foreach {port domain advance} [list rmii_a_ref_clk rmii $forward_advance rmii_b_ref_clk rmii $forward_advance \
    mii_tx_clk mii 0.0 mii_rx_clk mii 0.0] {
  set tree [clock_nets [dict get $mux_nets $domain]]
  set domain_mean [dict get $domain_targets $domain]
  set buffer [[[port_net $port] getFirstOutput] getInst]
  set input [$buffer findITerm A]
  set buffer_delay [expr {[late_arrival [$buffer findITerm X]] - [late_arrival $input]}]
  lappend jobs [list clock_tap_$port [list $input] $tree [expr {$domain_mean - $buffer_delay - $advance}]]
}
hang_on_taps $jobs

for {set round 0} {$round < 4} {incr round} {
  if {[balance_branches $groups $targets $trunks $balance_tolerance [expr {$round == 0}]] == 0} {
    break
  }
}
set latencies [sink_latencies]
set times [latencies_of $latencies [concat {*}[dict values $groups]]]
puts [format "Clock sinks balanced: %.3f to %.3f ns, mean %.3f ns" [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean $times]]

# Clock the scan inputs of the multiplexers for shift
# In shift the divided and pclk trees hang from these pins, and every
# register is on clk_core, so each tree takes the edge that brings its
# registers to the core's target.
set jobs [list]
foreach domain {rmii mii apb} {
  set mux [clock_cell *u_clocks*u_mux_${domain}*]
  set edge [expr {[late_arrival [$mux findITerm A0]] - ([dict get $domain_targets $domain] - $core_target)}]
  lappend jobs [list clock_tap_scan_$domain [list [$mux findITerm A1]] $core_tree $edge]
}
hang_on_taps $jobs

# Legalize the taps
detailed_placement
global_connect
estimate_parasitics -placement

# Keep the built tree before any repair
write_stage 8_cts_tree

# Count from the built tree
read_constraints_propagated
estimate_parasitics -placement
tee -file $reports/8_cts_pre_repair.txt {report_checks -path_delay max -group_path_count 3 -digits 3}
tee -file $reports/8_cts_pre_repair.txt -append {report_checks -path_delay min -group_path_count 3 -digits 3}
puts "Before repair: WNS [sta::format_time [sta::worst_slack_cmd max] 3], hold [sta::format_time [sta::worst_slack_cmd min] 3]"

# Leave the port paths of the forwarded clocks out of repair
# With both corners loaded, a clock generated on a port takes the fast
# corner's latency against slow data, and the misses that this shows are not
# there one corner at a time. The reports below time those ports at each
# corner alone.
set forwarded [get_clocks {rmii_a_ref_clk rmii_b_ref_clk mii_tx_clk mii_rx_clk}]
set_false_path -hold -from $forwarded
set_false_path -hold -to $forwarded

# Repair setup at the slow corner and hold at both
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -verbose

# Put the gated branches' delay chains behind their gates
# Ahead of a gate a chain toggles every cycle, idle or not, and the chains
# drew a fifth of the idle power. Behind the gate it stops with the gate.
# The enables' slack is read on the repaired database, and a chain stays
# ahead where the gate's enable would keep less than gate_chain_margin. The
# paths from scan_en, which the flow times free, to the gates' scan enables
# lose the same and are repaired again.
if {[move_chains_behind_gates] > 0} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal -verbose
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Connect the supplies of the cells added here
global_connect
check_supply_pins

tee -file $reports/8_cts_timing.txt {report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3}
tee -file $reports/8_cts_timing.txt -append {report_checks -path_delay min -group_path_count 5 -digits 3}
puts "After repair: WNS [sta::format_time [sta::worst_slack_cmd max] 3], TNS [sta::format_time [sta::total_negative_slack_cmd max] 3], hold [sta::format_time [sta::worst_slack_cmd min] 3]"
report_design_area

write_stage 8_cts
