# Gabbro-MRP back-end setup
source flow/load.tcl

# Fast corner
# The SRAMs ship their fast view at -55 C, and it is paired with the cells' -40 C view.
set corner_fast fast_1p32V_m40C
set cell_lib_fast $cell_dir/lib/sg13g2_stdcell_$corner_fast.lib
set macro_libs_fast [lmap master $sram_masters {string cat $sram_dir/lib/${master}_fast_1p32V_m55C.lib}]
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Clock tree
set clock_buffers {sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set tap_buffer sg13g2_buf_8
set cluster_size 8
set gate_cluster_size 600
set gate_cluster_span 700
set mac_split_gap 400
set cluster_diameter 60
set leaf_move_distance 150
set buffer_distance 400
set root_rows 4
set sram_advance 0.5
# An SRAM clock pin sits no further than this below the latest register of
# its domain, which takes from the advance where the registers spread wide.
set sram_window 0.55
set forward_advance 0.25
set divider_cell sg13g2_sdfrbpq_2
set divider_load_buffer sg13g2_buf_2
set clock_wire_length 1000
set balance_buffer sg13g2_buf_4
set balance_step 0.12
set balance_tolerance 0.12
# A gated branch's delay chain goes behind its gate, where it stops with the
# gate, when the gate's enable keeps this much setup slack beyond the chain's
# delay; otherwise ahead of the gate, where it toggles every cycle.
set gate_chain_margin 0.5
set balance_percentile 0.9
set bridge_offset 0.15
set fast_window 0.55

# Timing repair
set hold_margin 0.1
# Line inputs that miss hold get delay cells of about 0.12 ns each at the fast corner
set port_hold_margin 0.1
set port_delay_cell sg13g2_dlygate4sd1_1
set port_delay_step 0.12
set port_delay_limit 4
set setup_margin 0.0
set slew_margin 20
set cap_margin 15
# The ECO's diodes come after its repair and add to the nets' load.
set eco_cap_margin 25
# Drivers within a tenth of a slew or capacitance limit on the extracted
# route are sized up in the ECO.
set electrical_fraction 0.1
set electrical_buffer sg13g2_buf_4

# Routing
set antenna_cell sg13g2_antennanp
set antenna_iterations 5
set antenna_rounds 4
set route_repair_rounds 3
set route_repair_limit 6
set route_retries 12
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_layers {Metal2 Metal5}

# Read the views of one corner or both
# Stop where a net of two or more pins has no wire
# The detailed router skips a net without guides silently.
proc check_routed_nets {} {
  set unrouted [list]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  if {[llength $unrouted] > 0} {
    error "[llength $unrouted] nets of two or more pins have no wire: [lrange $unrouted 0 9]"
  }
  puts "Every net of two or more pins has a wire"
}

proc load_corners {name {corners {slow fast}}} {
  global build platform_dir cell_lib_slow macro_libs_slow cell_lib_fast macro_libs_fast
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [set cell_lib_$corner] [set macro_libs_$corner]] {
      if {[llength $corners] > 1} {
        read_liberty -corner $corner $lib
      } else {
        read_liberty $lib
      }
    }
  }
  read_db $build/$name.odb
  source flow/parasitics.tcl
}

# Read the SDC again once the tree exists, so that clocks propagate and the
# port budgets count from the registers' mean arrival
proc read_constraints_propagated {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
}

# Sinks of the tree below a net, through buffers
proc clock_sinks {net} {
  set sinks [list]
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^sg13g2_buf_} [$master getName]]} {
        set out [[[$iterm getInst] findITerm X] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Register clock pins below a net, through buffers and clock gates
proc register_sinks {net} {
  set found [list]
  foreach sink [clock_sinks $net] {
    set master [[$sink getInst] getMaster]
    if {[$master getName] eq "sg13g2_slgcp_1"} {
      lappend found {*}[register_sinks [[[$sink getInst] findITerm GCLK] getNet]]
    } elseif {[[$sink getMTerm] getName] eq "CLK" && ![$master isBlock]} {
      lappend found $sink
    }
  }
  return $found
}

# Nets of the tree below a net, the net included
# A net that leaves through a port, such as a forwarded clock, is no tap.
proc clock_nets {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      return [list]
    }
  }
  set found [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]} {
      set out [[$iterm getInst] findITerm X]
      if {[$out getNet] ne "NULL"} {
        lappend found {*}[clock_nets [$out getNet]]
      }
    }
  }
  return $found
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc late_arrival {iterm} {
  get_property [get_pins [string map {\\ ""} [pin_name $iterm]]] arrival_max_rise
}

proc mean {values} {
  expr {[llength $values] > 0 ? [tcl::mathop::+ 0.0 {*}$values] / [llength $values] : 0.0}
}

proc iterm_xy {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Mean late arrival at the flip-flops below the nets
proc mean_flop_arrival {nets} {
  set times [list]
  foreach net $nets {
    foreach sink [clock_sinks $net] {
      if {![[[$sink getInst] getMaster] isBlock] && [[$sink getMTerm] getName] eq "CLK" && ![string match sg13g2_slgcp* [[[$sink getInst] getMaster] getName]]} {
        lappend times [late_arrival $sink]
      }
    }
  }
  mean $times
}

# Drive each group of pins from a new buffer beside them, fed from the net of
# the tree whose arrival puts the pins nearest their target. Only nets with
# room under the fanout limit are taken. The first choice comes from an
# estimate of buffer and wire delay, and later rounds correct that estimate by
# the arrival measured at the pins.
proc hang_on_taps {jobs} {
  global tap_buffer
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $tap_buffer]
  set core [$block getCoreArea]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set taps [dict create]
  foreach job $jobs {
    lassign $job name pins tree target
    lassign [iterm_xy [lindex $pins 0]] x y
    set y [expr {$y > $middle ? $y - [dbu 3] : $y + [dbu 3]}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set candidates [list]
    foreach net $tree {
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 8} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        lassign [iterm_xy $driver] dx dy
        set arrival [late_arrival $driver]
      } elseif {[llength [$net getBTerms]] > 0} {
        set bterm [lindex [$net getBTerms] 0]
        set box [$bterm getBBox]
        set dx [expr {([$box xMin] + [$box xMax]) / 2}]
        set dy [expr {([$box yMin] + [$box yMax]) / 2}]
        set arrival 0.0
      } else {
        continue
      }
      set distance [microns [expr {abs($dx - $x) + abs($dy - $y)}]]
      if {$distance <= 1500} {
        lappend candidates [list $net $arrival $distance]
      }
    }
    if {[llength $candidates] == 0} {
      error "no tap within reach for $name"
    }
    set earliest [tcl::mathfunc::min {*}[lmap candidate $candidates {lindex $candidate 1}]]
    puts [format "Tap %s: %d candidates, earliest driver at %.3f ns, target %.3f ns" $name [llength $candidates] $earliest $target]
    dict set taps $name [dict create x $x y $y pins $pins target $target candidates $candidates \
      correction 0.0 used {} best {} estimate 0.0]
  }

  # Move the pins to their new buffers
  # The timer is asked nothing until every buffer has an input, because a
  # generated clock whose source path is open crashes it.
  dict for {name tap} $taps {
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [dict get $tap x] [dict get $tap y]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    foreach pin [dict get $tap pins] {
      $pin disconnect
      $pin connect $output
    }
    foreach supply {VDD VSS} {
      [$inst findITerm $supply] connect [$block findNet $supply]
    }
    dict set taps $name inst $inst
  }

  for {set round 0} {$round < 4} {incr round} {
    set open 0
    dict for {name tap} $taps {
      if {[dict get $tap best] ne "" && abs([lindex [dict get $tap best] 1]) < 0.08} {
        continue
      }
      set choice ""
      set error 1e9
      foreach candidate [dict get $tap candidates] {
        lassign $candidate net arrival distance
        if {$net in [dict get $tap used]} {
          continue
        }
        set estimate [expr {$arrival + 0.12 + 0.0006 * $distance + [dict get $tap correction]}]
        if {abs($estimate - [dict get $tap target]) < $error} {
          set error [expr {abs($estimate - [dict get $tap target])}]
          set choice [list $net $estimate]
        }
      }
      if {$choice eq ""} {
        continue
      }
      [[dict get $tap inst] findITerm A] connect [lindex $choice 0]
      dict set taps $name used [concat [dict get $tap used] [list [lindex $choice 0]]]
      dict set taps $name estimate [lindex $choice 1]
      dict set taps $name trial [lindex $choice 0]
      incr open
    }
    if {$open == 0} {
      break
    }
    estimate_parasitics -placement
    dict for {name tap} $taps {
      if {![dict exists $tap trial]} {
        continue
      }
      set reached [late_arrival [lindex [dict get $tap pins] 0]]
      set miss [expr {$reached - [dict get $tap target]}]
      if {[dict get $tap best] eq "" || abs($miss) < abs([lindex [dict get $tap best] 1])} {
        dict set taps $name best [list [dict get $tap trial] $miss $reached]
      }
      dict set taps $name correction [expr {[dict get $tap correction] + $reached - [dict get $tap estimate]}]
      dict unset taps $name trial
    }
  }

  dict for {name tap} $taps {
    lassign [dict get $tap best] net miss reached
    [[dict get $tap inst] findITerm A] connect $net
    puts [format "Tap %s on %s: arrival %.3f ns, target %.3f ns" $name [$net getName] $reached [dict get $tap target]]
  }
  estimate_parasitics -placement
}

# Late latency of every register clock pin at the slow corner
# The late arrival is taken and not the midway one, because with both corners
# loaded a divided clock's early arrival mixes in the fast corner.
proc sink_latencies {{objects {}}} {
  if {$objects ne ""} {
    upvar $objects pin_objects
  }
  set found [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set time [get_property $pin arrival_max_rise]
    if {$time ne ""} {
      dict set found [get_full_name $pin] $time
      if {$objects ne ""} {
        dict set pin_objects [get_full_name $pin] $pin
      }
    }
  }
  return $found
}

# Bring the early sinks of the tree up to the target, each group of them on a
# net getting buffers of its own at the head of that net, and bring a late
# gated branch down by the tree builder's own delay buffers ahead of its gate
# Single late leaves stay, since moving a leaf up the tree loads the nets above
# it and makes the rest later.
proc balance_tree {pins target tolerance {window 0.4}} {
  global balance_buffer balance_step fast_window
  set block [ord::get_db_block]
  set objects [dict create]
  set latencies [sink_latencies objects]

  # Hold the fast corner within the skew window below its latest sink
  # Only clk_core's sinks count there, since a divided clock's fast latency
  # mixes in the slow corner in this session.
  set fast [dict create]
  dict for {clock sinks} [::clock_arrival::latencies [::clock_arrival::macros]] {
    if {$clock eq "clk_core"} {
      dict for {pin corners} $sinks {
        dict set fast [get_full_name $pin] [expr {[dict get $corners fast] * 1e9}]
      }
    }
  }
  set fast_times [latencies_of $fast $pins]
  set slow_times [latencies_of $latencies [dict keys $fast]]
  set fast_scale [expr {[llength $fast_times] > 0 ? [mean $fast_times] / [mean $slow_times] : 1.0}]
  set fast_floor [expr {[llength $fast_times] > 0 ? [tcl::mathfunc::max {*}$fast_times] - $fast_window : 0.0}]

  # Group the sinks by their net
  set listed [dict create]
  foreach pin $pins {
    dict set listed $pin 1
  }
  set groups [dict create]
  foreach pin $pins {
    if {[dict exists $latencies $pin]} {
      set net [get_full_name [get_nets -of_objects [dict get $objects $pin]]]
      dict lappend groups $net $pin
    }
  }

  set added 0
  dict for {net members} $groups {
    set times [latencies_of $latencies $members]
    set average [mean $times]
    set shortfall [expr {$target - $tolerance - $average}]
    set fast_times [latencies_of $fast $members]
    if {[llength $fast_times] > 0} {
      set shortfall [expr {max($shortfall, ($fast_floor - [mean $fast_times]) / $fast_scale)}]
    }
    if {$shortfall > 0} {
      set count [expr {max(1, round($shortfall / $balance_step))}]
      set pins_here [lmap pin $members {dict get $objects $pin}]
      set location [pin_centroid $pins_here]
      for {set i 0} {$i < $count} {incr i} {
        insert_buffer -net $net -load_pins $pins_here -buffer_cell $balance_buffer -location $location \
          -buffer_name clock_balance -net_name clock_balance_net
        set net [get_full_name [get_nets -of_objects [lindex $pins_here 0]]]
        incr added
      }
    }
  }

  # Take delay buffers of the tree builder out ahead of a gate whose branch
  # ends past the window above the target
  set removed [list]
  foreach gate [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *] {
    set inst [$block findInst [get_full_name $gate]]
    set times [list]
    foreach sink [register_sinks [[$inst findITerm GCLK] getNet]] {
      set name [string map {\\ ""} [[$sink getInst] getName]]/[[$sink getMTerm] getName]
      if {[dict exists $latencies $name] && [dict exists $listed $name]} {
        lappend times [dict get $latencies $name]
      }
    }
    if {[llength $times] == 0} {
      continue
    }
    set excess [expr {[tcl::mathfunc::max {*}$times] - $target - $window}]
    set net [[$inst findITerm CLK] getNet]
    set chain [list]
    while {$excess > 0 && [llength [$net getITerms]] == 2 && [$net getFirstOutput] ne "NULL"} {
      set driver [[$net getFirstOutput] getInst]
      if {![string match delaybuf_* [$driver getName]]} {
        break
      }
      lappend chain [$driver getName]
      set net [[$driver findITerm A] getNet]
    }
    if {$excess > 0} {
      lappend removed {*}[lrange $chain 0 [expr {min([llength $chain], round($excess / $balance_step)) - 1}]]
    }
  }
  if {[llength $removed] > 0} {
    remove_buffers {*}$removed
  }
  estimate_parasitics -placement
  puts "Balance to [format %.3f $target] ns: $added buffers added ahead of early sinks, [llength $removed] delay buffers taken out ahead of late gates"
}

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {min([llength $sorted] - 1, int($fraction * [llength $sorted]))}]
}

proc latencies_of {latencies pins} {
  set times [list]
  foreach pin $pins {
    if {[dict exists $latencies $pin]} {
      lappend times [dict get $latencies $pin]
    }
  }
  return $times
}

# Centre of a group of pins in microns
proc pin_centroid {pins} {
  set block [ord::get_db_block]
  set xs [list]
  set ys [list]
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [iterm_xy $iterm] x y
    lappend xs [microns $x]
    lappend ys [microns $y]
  }
  list [format %.2f [mean $xs]] [format %.2f [mean $ys]]
}

# Split every clock net that drives more than the kit's fanout limit of 8
# The tree builder drives all first-level buffers of a small gated tree from
# its root, 16 or 32 of them. Each group of up to 8 loads, taken in order of
# position, gets a buffer of its own at its centre.
proc split_clock_fanout {nets} {
  global clock_root_buffer
  set split 0
  foreach net $nets {
    set loads [list]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [iterm_xy $iterm] x y
        lappend loads [list $x $y $iterm]
      }
    }
    if {[llength $loads] <= 8} {
      continue
    }
    set loads [lsort -integer -index 0 $loads]
    set groups [expr {([llength $loads] + 7) / 8}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set pins [lmap load [lrange $loads $first [expr {$first + $size - 1}]] {get_pins [string map {\\ ""} [pin_name [lindex $load 2]]]}]
      insert_buffer -net [$net getName] -load_pins $pins -buffer_cell $clock_root_buffer \
        -location [pin_centroid $pins] -buffer_name clock_split -net_name clock_split_net
    }
    incr split
  }
  estimate_parasitics -placement
  puts "Split $split clock nets over the fanout limit"
}

# Route in detail on a routed database
# After a database is read back, the router can stop on wires that it reads
# as non-orthogonal at SRAM pins (DRT-1010), on nets that were not touched.
# It names a few dozen at a time, so those nets and every other net on an
# SRAM pin lose their wires and are routed again, up to route_retries times.
proc route_in_detail {drc_report} {
  global reports route_retries
  set block [ord::get_db_block]
  set transcript $reports/detailed_route_transcript.txt
  set unmarked 0
  for {set attempt 0} {$attempt < $route_retries} {incr attempt} {
    if {![catch {tee -file $transcript [list detailed_route -output_drc $drc_report -droute_end_iter 40 -verbose 1]} message]} {
      return
    }

    # Congested guides (DRT-0352)
    # An ECO pass's incremental global route can end congested (GRT-0115)
    # without a report, and the guides that the antenna repair then writes
    # carry the congestion mark, which the detailed router refuses before it
    # changes any wire. A whole global route of such a database still left
    # one overflow, on an edge without capacity in the band between the frame
    # buffer banks. The marked guides are given to the router again, the same
    # boxes without the mark, as the pass's first detailed route took that
    # global route's guides; the router's violation count and the sign-off
    # DRC judge what it makes of them.
    if {[string match *DRT-0352* $message] && !$unmarked} {
      set unmarked 1
      set count 0
      foreach net [$block getNets] {
        set marked [list]
        foreach guide [$net getGuides] {
          if {[$guide isCongested]} {
            lappend marked [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isJumper] [$guide isConnectedToTerm]]
            odb::dbGuide_destroy $guide
          }
        }
        foreach entry $marked {
          lassign $entry layer via_layer box jumper to_term
          set guide [odb::dbGuide_create $net $layer $via_layer $box 0]
          $guide setIsJumper $jumper
          $guide setIsConnectedToTerm $to_term
          incr count
        }
      }
      puts "Detailed route refused congested guides (DRT-0352): $count guides given again without the mark"
      continue
    }
    set channel [open $transcript]
    set text [read $channel]
    close $channel
    set names [lsort -unique [lmap {match name} [regexp -all -inline -line {DRT-1010\].* on net (\S+)$} $text] {set name}]]
    if {[llength $names] == 0} {
      error "detailed route stopped: $message"
    }

    # Take every net on an SRAM pin, where the router names them a few dozen at a time
    foreach inst [find_macros *] {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          lappend names [$net getName]
        }
      }
    }
    set names [lsort -unique $names]
    foreach name $names {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "Detailed route stopped on [llength $names] nets with non-orthogonal wires, which are routed again"
  }
  error "detailed route stopped $route_retries times on non-orthogonal wires"
}

# Pins within a fraction of their slew or capacitance limit, as {pin limit
# value} from the timer's own report
proc pins_near_limits {fraction} {
  global reports
  set report $reports/electrical_near_limits.txt
  report_check_types -max_slew -max_capacitance -max_count 500 -digits 4 -no_line_splits > $report
  set channel [open $report]
  set text [read $channel]
  close $channel
  set pins [list]
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \((MET|VIOLATED)\)$} $line -> pin limit value slack]} {
      if {$slack < $fraction * $limit} {
        lappend pins [list $pin $limit $value]
      }
    } elseif {[regexp {\((MET|VIOLATED)\)} $line]} {
      error "unread line in the slew and capacitance report: $line"
    }
  }
  return $pins
}

# Pins near their slew or capacitance limit, each as a dict of the pin, its
# driver, whether the pin is a load, and a note. A pin driven by a macro or a
# port is only reported.
proc near_limit_pins {fraction} {
  set block [ord::get_db_block]
  set found [list]
  foreach entry [pins_near_limits $fraction] {
    lassign $entry name limit value
    set slash [string last / $name]
    if {$slash < 0} {
      puts "Near limit at port $name: $value against $limit, left as it is"
      continue
    }
    # The database keeps the brackets of a bus bit in a flat name escaped.
    set inst_name [string range $name 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "no instance $inst_name in the database, named by the slew and capacitance report"
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    set load [expr {![$iterm isOutputSignal]}]
    set source [expr {$load ? [[$iterm getNet] getFirstOutput] : $iterm}]
    if {$source eq "NULL" || [[[$source getInst] getMaster] isBlock]} {
      puts "Near limit at $name: $value against $limit, driven by a macro or a port, left as it is"
      continue
    }
    lappend found [dict create pin $name iterm $iterm load $load driver [[$source getInst] getName] \
      note "$name ($value against $limit)"]
  }
  return $found
}

# Put diodes on the routed nets that break the antenna rule and route again,
# until none is left or the rounds run out. Returns the router's report of
# the last round, or nothing if no round ran.
proc repair_routed_antennas {antennas stage} {
  global antenna_cell antenna_iterations antenna_rounds fill_cells reports
  set drc_report ""
  for {set round 0} {$antennas > 0 && $round < $antenna_rounds} {incr round} {
    puts "Antenna round $round: $antennas nets break the rule"
    remove_fillers
    repair_antennas $antenna_cell -iterations $antenna_iterations
    filler_placement $fill_cells
    global_connect
    set drc_report $reports/${stage}_antenna_drc_$round.rpt
    route_in_detail $drc_report
    set antennas [check_antennas -report_file $reports/${stage}_antennas_$round.txt]
  }
  puts "Antennas after the repair rounds: $antennas nets"
  return $drc_report
}

# Clock ports and cells by name
proc port_net {name} {
  [[ord::get_db_block] findBTerm $name] getNet
}
proc clock_cell {pattern} {
  [ord::get_db_block] findInst [get_full_name [lindex [get_cells -hierarchical $pattern] 0]]
}


# Sinks of each branch below the roots, by gate
# A branch is a root gate's tree, or the registers that a root reaches
# through buffers alone. The dividers, multiplexers and port buffers of the
# forwarded clocks are no branch.
proc branch_groups {roots} {
  set groups [dict create]
  foreach root $roots {
    foreach sink [clock_sinks $root] {
      set inst [$sink getInst]
      set master [$inst getMaster]
      if {[$master getName] eq "sg13g2_slgcp_1"} {
        foreach leaf [clock_sinks [[$inst findITerm GCLK] getNet]] {
          if {![[[$leaf getInst] getMaster] isBlock]} {
            dict lappend groups [$inst getName] [string map {\\ ""} [pin_name $leaf]]
          }
        }
      } elseif {![$master isBlock] && ![string match u_clocks.* [$inst getName]] && [[$sink getMTerm] getName] in {CLK GATE_N}} {
        dict lappend groups [$root getName] [string map {\\ ""} [pin_name $sink]]
      }
    }
  }
  return $groups
}

# Width and height in microns of the box around some pins
proc pin_span {pins} {
  set xs [list]
  set ys [list]
  foreach pin $pins {
    lassign [iterm_xy [sta::sta_to_db_pin $pin]] x y
    lappend xs $x
    lappend ys $y
  }
  list [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]] \
    [microns [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Mean late arrival of each branch
proc branch_means {groups} {
  set latencies [sink_latencies]
  set means [dict create]
  dict for {name pins} $groups {
    set times [latencies_of $latencies $pins]
    if {[llength $times] > 0} {
      dict set means $name [mean $times]
    }
  }
  return $means
}

# Whether a gated branch's delay chain goes behind its gate
# Behind the gate the chain stops with the gate, so it draws no power while
# the branch is idle, but the gate takes its clock earlier by the chain's
# delay, and its enable loses that much setup slack. The chain goes behind
# when the enable keeps gate_chain_margin beyond the added delay, and where
# one part of the chain is behind already, the rest follows. A delay of inf
# asks only whether a chain is behind already.
# The scan enable input (SCE) is not read. Its paths from scan_en have 24 ns of
# the shift period, and 6 ns of the core period where the flow times func with
# scan_en free, and they are repaired like any other.
proc chain_behind_gate {gate delay} {
  global gate_chain_margin
  set output [[$gate findITerm GCLK] getNet]
  set loads [list]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [string match clock_branch_* [[[lindex $loads 0] getInst] getName]]} {
    return 1
  }
  if {$delay eq "inf"} {
    return 0
  }
  set slack [get_property [get_pins [string map {\\ ""} [$gate getName]]/GATE] slack_max]
  expr {$slack ne "" && $slack >= $delay + $gate_chain_margin}
}

# Put each gated branch's delay chain behind its gate where the enable allows
# The chain is rewired in place: the gate takes the chain's input net, drives
# the chain's head, and the chain's last buffer drives the branch. No cell
# moves, and the chain stays beside the gate. Called on a repaired database,
# whose enable slack stands. Returns the number of chains moved.
proc move_chains_behind_gates {} {
  global leaf_move_distance
  set block [ord::get_db_block]
  set moved 0
  set kept 0
  set heads 0
  foreach gate [$block getInsts] {
    if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
      continue
    }
    set clock_pin [$gate findITerm CLK]
    set chain [list]
    set net [$clock_pin getNet]
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match clock_branch_* [[$driver getInst] getName]] || [llength [$net getITerms]] != 2} {
        break
      }
      set chain [linsert $chain 0 [$driver getInst]]
      set net [[[$driver getInst] findITerm A] getNet]
    }
    # Where the chain's input wire is long, its first buffer stays ahead and
    # beside the gate, so that the long wire does not set the gate's clock
    # pin slew.
    if {[llength $chain] > 0} {
      set driver [[[[lindex $chain 0] findITerm A] getNet] getFirstOutput]
      if {$driver ne "NULL"} {
        lassign [[$driver getInst] getLocation] x0 y0
        lassign [$gate getLocation] x1 y1
        if {[microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]] > $leaf_move_distance} {
          set chain [lrange $chain 1 end]
          incr heads
        }
      }
    }
    if {[llength $chain] == 0} {
      continue
    }
    set first [lindex $chain 0]
    set last [lindex $chain end]
    set cell [string map {\\ ""} [$gate getName]]
    set delay [expr {[get_property [get_pins $cell/CLK] arrival_max_rise] - [late_arrival [$first findITerm A]]}]
    if {![chain_behind_gate $gate $delay]} {
      incr kept
      continue
    }
    set upstream [[$first findITerm A] getNet]
    set tail [[$last findITerm X] getNet]
    set output [$gate findITerm GCLK]
    set branch [$output getNet]
    $clock_pin disconnect
    [$first findITerm A] disconnect
    [$last findITerm X] disconnect
    $output disconnect
    $clock_pin connect $upstream
    $output connect $tail
    [$first findITerm A] connect $tail
    [$last findITerm X] connect $branch
    incr moved
  }
  estimate_parasitics -placement
  puts "Delay chains: $moved moved behind their gates, $kept kept ahead for the enable's setup slack, $heads first buffers kept ahead for a long input wire"
  return $moved
}

# SRAM taps whose pins fall below the window under the latest clk_core register
# Returns a list of {tap earliest floor}, the tap being the buffer that drives
# the SRAM's clock pins, with the arrivals at the slow corner.
proc early_sram_taps {window} {
  set latencies [sink_latencies]
  set groups [branch_groups [list [port_net clk_core]]]
  set latest [tcl::mathfunc::max {*}[latencies_of $latencies [concat {*}[dict values $groups]]]]
  set floor [expr {$latest - $window}]
  set found [list]
  foreach inst [find_macros *] {
    set times [dict create]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {A_CLK B_CLK} && [$iterm getNet] ne "NULL"} {
        dict lappend times [[[$iterm getNet] getFirstOutput] getInst] [late_arrival $iterm]
      }
    }
    dict for {tap arrivals} $times {
      set earliest [tcl::mathfunc::min {*}$arrivals]
      puts [format "SRAM tap %s: earliest pin %.3f ns, floor %.3f ns under the latest register at %.3f ns" \
        [$tap getName] $earliest $floor $latest]
      if {$earliest < $floor} {
        lappend found [list $tap $earliest $floor]
      }
    }
  }
  return $found
}

# Bring every branch to its target
# An early gated branch gets a chain of buffers ahead of its gate, which
# move_chains_behind_gates later puts behind it where timing allows, and an
# early branch without a gate one at the head of each of its leaf nets, or
# at each load where a net's loads lie apart, so that no delay buffer drives a
# long wire. A late
# branch takes its gate's clock, or its leaf nets' loads, from an earlier net
# of its domain's tree, in the first round only, before any buffer is ahead.
# Returns the number of branches that were moved.
proc balance_branches {groups targets trunks tolerance allow_earlier} {
  global balance_buffer balance_step cluster_diameter
  set block [ord::get_db_block]
  set objects [dict create]
  set latencies [sink_latencies objects]
  set means [branch_means $groups]
  set moved 0
  set added 0
  set jobs [list]
  dict for {name average} $means {
    set target [dict get $targets $name]
    set shortfall [expr {$target - $average}]
    puts [format "Branch %-34s %5d sinks, mean %.3f ns, target %.3f ns" $name [llength [dict get $groups $name]] $average $target]
    if {abs($shortfall) <= $tolerance / 2} {
      continue
    }
    set gate [$block findInst $name]
    if {$shortfall < 0} {
      if {!$allow_earlier} {
        continue
      }
      if {$gate ne "NULL"} {
        set clock_pin [$gate findITerm CLK]
        lappend jobs [list clock_tap_[string map {. _} $name] [list $clock_pin] [dict get $trunks $name] [expr {[late_arrival $clock_pin] + $shortfall}]]
      } else {
        set by_net [dict create]
        foreach pin [dict get $groups $name] {
          if {[dict exists $objects $pin]} {
            set iterm [sta::sta_to_db_pin [dict get $objects $pin]]
            dict lappend by_net [[$iterm getNet] getName] $iterm
          }
        }
        set index 0
        dict for {net iterms} $by_net {
          lappend jobs [list clock_tap_[string map {. _} $name]_$index $iterms [dict get $trunks $name] [expr {[late_arrival [lindex $iterms 0]] + $shortfall}]]
          incr index
        }
      }
      incr moved
      continue
    }
    incr moved
    set count [expr {int($shortfall / $balance_step + 0.3)}]
    if {$gate ne "NULL"} {
      set heads [list [list [get_pins [string map {\\ ""} $name]/CLK]]]
    } else {
      set by_net [dict create]
      foreach pin [dict get $groups $name] {
        if {[dict exists $objects $pin]} {
          set object [dict get $objects $pin]
          dict lappend by_net [get_full_name [get_nets -of_objects $object]] $object
        }
      }
      set heads [list]
      foreach loads [dict values $by_net] {
        lassign [pin_span $loads] width height
        if {max($width, $height) <= $cluster_diameter} {
          lappend heads $loads
        } else {
          lappend heads {*}[lmap load $loads {list $load}]
        }
      }
    }
    foreach loads $heads {
      set location [pin_centroid $loads]
      for {set i 0} {$i < $count} {incr i} {
        insert_buffer -net [get_full_name [get_nets -of_objects [lindex $loads 0]]] -load_pins $loads \
          -buffer_cell $balance_buffer -location $location -buffer_name clock_branch_delay -net_name clock_branch_delay_net
        incr added
      }
    }
  }
  if {[llength $jobs] > 0} {
    hang_on_taps $jobs
  }
  estimate_parasitics -placement
  puts [format "Balance: %d branches moved, %d buffers added, %d gates on earlier taps" $moved $added [llength $jobs]]
  return $moved
}

# Branches of every domain, with the arrival that each is balanced to and
# the tree nets that a late one may take an earlier tap from
# The core branches go to the given percentile of their mean arrivals, the
# gated branches of each divided clock and of pclk to the latest of theirs,
# and the bridges' branches part of the way towards the divided clocks.
proc branch_plan {} {
  global balance_percentile bridge_offset
  set block [ord::get_db_block]
  set core_tree [clock_nets [port_net clk_core]]
  set mux_nets [dict create]
  foreach domain {rmii mii apb} {
    dict set mux_nets $domain [[[clock_cell *u_clocks*u_mux_${domain}*] findITerm X] getNet]
  }
  set core_groups [branch_groups [list [port_net clk_core]]]
  set divided_groups [dict create]
  foreach domain {rmii mii apb} {
    dict set divided_groups $domain [branch_groups [list [dict get $mux_nets $domain]]]
  }
  set groups $core_groups
  set targets [dict create]
  set trunks [dict create]
  dict for {name pins} $core_groups {
    dict set trunks $name $core_tree
  }
  set core_means [branch_means $core_groups]
  set core_target [percentile [dict values $core_means] $balance_percentile]
  set divided_target 0.0
  set domain_targets [dict create]
  foreach domain {rmii mii apb} {
    set domain_means [branch_means [dict get $divided_groups $domain]]
    set gated_means [list]
    dict for {name average} $domain_means {
      if {[$block findInst $name] ne "NULL"} {
        lappend gated_means $average
      }
    }
    set domain_target [tcl::mathfunc::max {*}$gated_means]
    dict set domain_targets $domain $domain_target
    if {$domain ne "apb"} {
      set divided_target [expr {max($divided_target, $domain_target)}]
    }
    set domain_tree [clock_nets [dict get $mux_nets $domain]]
    dict for {name pins} [dict get $divided_groups $domain] {
      dict set groups $name $pins
      dict set targets $name $domain_target
      dict set trunks $name $domain_tree
    }
  }
  set bridge_target [expr {$core_target + min($bridge_offset, max(0.0, ($divided_target - $core_target) / 2))}]
  dict for {name pins} $core_groups {
    dict set targets $name [expr {[string match *u_gate_port_* $name] ? $bridge_target : $core_target}]
  }
  puts [format "Branch targets: clk_core %.3f ns, bridges %.3f ns, divided up to %.3f ns" $core_target $bridge_target $divided_target]
  dict create groups $groups targets $targets trunks $trunks domain_targets $domain_targets core_target $core_target
}
