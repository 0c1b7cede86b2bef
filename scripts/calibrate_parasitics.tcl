# Gabbro-MRP wire parasitics calibration

set metals {Metal1 Metal2 Metal3 Metal4 Metal5}
set routed_metals {Metal2 Metal3 Metal4 Metal5}
set cuts {Via1 Via2 Via3 Via4}

# Solve the normal equations of a least-squares fit
# Columns that no net uses are left out and given zero.
proc least_squares {rows values} {
  set count [llength [lindex $rows 0]]
  set used [list]
  for {set column 0} {$column < $count} {incr column} {
    foreach row $rows {
      if {[lindex $row $column] != 0} {
        lappend used $column
        break
      }
    }
  }
  set size [llength $used]
  set matrix [lrepeat $size [lrepeat [expr {$size + 1}] 0.0]]
  foreach row $rows value $values {
    set picked [lmap column $used {lindex $row $column}]
    for {set i 0} {$i < $size} {incr i} {
      set a [lindex $picked $i]
      if {$a == 0} {
        continue
      }
      for {set j 0} {$j < $size} {incr j} {
        lset matrix $i $j [expr {[lindex $matrix $i $j] + $a * [lindex $picked $j]}]
      }
      lset matrix $i $size [expr {[lindex $matrix $i $size] + $a * $value}]
    }
  }
  for {set i 0} {$i < $size} {incr i} {
    set pivot $i
    for {set k [expr {$i + 1}]} {$k < $size} {incr k} {
      if {abs([lindex $matrix $k $i]) > abs([lindex $matrix $pivot $i])} {
        set pivot $k
      }
    }
    set line [lindex $matrix $pivot]
    lset matrix $pivot [lindex $matrix $i]
    lset matrix $i $line
    for {set k 0} {$k < $size} {incr k} {
      if {$k == $i} {
        continue
      }
      set factor [expr {[lindex $matrix $k $i] / [lindex $matrix $i $i]}]
      for {set j $i} {$j <= $size} {incr j} {
        lset matrix $k $j [expr {[lindex $matrix $k $j] - $factor * [lindex $matrix $i $j]}]
      }
    }
  }
  set solution [lrepeat $count 0.0]
  for {set i 0} {$i < $size} {incr i} {
    lset solution [lindex $used $i] [expr {[lindex $matrix $i $size] / [lindex $matrix $i $i]}]
  }
  return $solution
}

proc plain {name} {
  string map {\\ ""} $name
}

# Read each net's total capacitance in pF and resistance in kohm from a SPEF
# Capacitance is summed over the CAP section, coupling in full, as timing sees
# it. The estimates' SPEF gives some nets a D_NET total twice that sum.
proc read_spef_totals {file} {
  set channel [open $file]
  set names [dict create]
  set totals [dict create]
  set scale 1.0
  set ohms 1e-3
  set net ""
  set section ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\*C_UNIT (\S+) PF} $line -> scale]} {
      continue
    }
    if {[regexp {^\*R_UNIT 1 (OHM|KOHM)$} $line -> unit]} {
      set ohms [expr {$unit eq "OHM" ? 1e-3 : 1.0}]
      continue
    }
    if {[string match {\*R_UNIT *} $line]} {
      error "$file gives resistance in an unknown unit: $line"
    }
    if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
      dict set names *$index [plain $name]
      continue
    }
    if {[regexp {^\*D_NET (\S+)} $line -> key]} {
      set net [expr {[dict exists $names $key] ? [dict get $names $key] : [plain $key]}]
      set capacitance 0.0
      set resistance 0.0
      set section ""
      continue
    }
    switch -glob -- $line {
      {\*RES*} { set section res }
      {\*CAP*} { set section cap }
      {\*CONN*} { set section "" }
      {\*END*} {
        dict set totals $net [list [expr {$capacitance * $scale}] $resistance]
        set net ""
        set section ""
      }
      default {
        set fields [llength $line]
        if {$section eq "res" && $fields == 4} {
          set resistance [expr {$resistance + [lindex $line 3] * $ohms}]
        } elseif {$section eq "cap" && $fields in {3 4}} {
          set capacitance [expr {$capacitance + [lindex $line end]}]
        }
      }
    }
  }
  close $channel
  if {[dict size $totals] == 0} {
    error "$file holds no net"
  }
  return $totals
}

# Add up the routed length on each metal and the vias on each cut of a net
proc wire_figures {net} {
  global metals cuts
  set lengths [dict create]
  foreach layer [concat $metals $cuts] {
    dict set lengths $layer 0.0
  }
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set step [odb::dbWirePathShape]
  $iterator begin [$net getWire]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $step]} {
      set shape [$step cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set below [[$via getBottomLayer] getName]
        set cut [lindex $cuts [lsearch $metals $below]]
        if {$cut ne ""} {
          dict set lengths $cut [expr {[dict get $lengths $cut] + 1}]
        }
      } else {
        set layer [[$shape getTechLayer] getName]
        if {[dict exists $lengths $layer]} {
          dict set lengths $layer [expr {[dict get $lengths $layer] + double([$shape getLength]) / $units}]
        }
      }
    }
  }
  return $lengths
}

# Compare the sessions' endpoint slacks under tclsh
# The first table is the reference, and the mean difference of the last one is
# judged against the limit. No set of per-layer values takes out the scatter
# between endpoints, so the check holds the estimate's bias only.
if {[info commands ord::get_db] eq ""} {
  set argv [lassign $argv limit count]
  set tables [list]
  set faults [list]
  foreach file $argv {
    if {![file exists $file]} {
      lappend faults "$file: session wrote nothing"
      continue
    }
    set label ""
    set wns ""
    set slacks [dict create]
    set notes [list]
    set done 0
    foreach line [split [string trim [read [open $file]]] \n] {
      switch -glob -- $line {
        "SOURCE *" { set label [string range $line 7 end] }
        "WNS *" { set wns [lindex $line 1] }
        "ENDPOINT *" { dict set slacks [lindex $line 1] [lindex $line 2] }
        "NOTE *" { lappend notes [string range $line 5 end] }
        "RESULT *" { set done 1 }
        default { lappend faults "$file: unparsed line '$line'" }
      }
    }
    if {!$done || $wns eq "" || [dict size $slacks] == 0} {
      lappend faults "$file: session stopped before its result"
      continue
    }
    lappend tables [list $label $wns $slacks $notes]
  }
  if {[llength $tables] != [llength $argv] || [llength $tables] < 2} {
    foreach fault $faults {
      puts "FAIL $fault"
    }
    puts "Parasitics correlation failed: [llength $faults] faults"
    exit 1
  }

  # Take the worst endpoints of the reference
  lassign [lindex $tables 0] reference reference_wns reference_slacks
  set worst [lrange [lsort -stride 2 -index 1 -real $reference_slacks] 0 [expr {2 * $count - 1}]]
  puts [format "Worst %d setup endpoints by the %s slack, func mode, slow corner, ns" [expr {[llength $worst] / 2}] $reference]
  puts [format "%-30s %8s %9s %9s %9s  %s" Parasitics WNS "Mean diff" "Mean abs" "Max diff" "At"]
  puts [format "%-30s %8.3f" $reference $reference_wns]
  set result ""
  foreach table [lrange $tables 1 end] {
    lassign $table label wns slacks notes
    set differences [list]
    set largest 0.0
    set at ""
    foreach {endpoint slack} $worst {
      if {![dict exists $slacks $endpoint]} {
        lappend faults "$label: no slack at $endpoint"
        continue
      }
      set difference [expr {[dict get $slacks $endpoint] - $slack}]
      lappend differences $difference
      if {abs($difference) > abs($largest)} {
        set largest $difference
        set at $endpoint
      }
    }
    set mean [expr {[tcl::mathop::+ 0.0 {*}$differences] / max(1, [llength $differences])}]
    set magnitude [expr {[tcl::mathop::+ 0.0 {*}[lmap value $differences {expr {abs($value)}}]] / max(1, [llength $differences])}]
    puts [format "%-30s %8.3f %+9.3f %9.3f %+9.3f  %s" $label $wns $mean $magnitude $largest $at]
    foreach note $notes {
      puts "  Note: $note"
    }
    set result [list $label $mean]
  }
  lassign $result label mean
  if {abs($mean) > $limit} {
    lappend faults "$label: slack differs from the $reference slack by [format %+.3f $mean] ns on average, over $limit ns"
  }
  foreach fault $faults {
    puts "FAIL $fault"
  }
  if {[llength $faults] > 0} {
    puts "Parasitics correlation failed: [llength $faults] faults"
    exit 1
  }
  puts "Parasitics correlation passed: $label within $limit ns of $reference on average"
  exit 0
}

# Read the layout at the slow corner
source flow/kit.tcl
set task $::env(PARASITICS_TASK)
set layout $::env(PARASITICS_LAYOUT)
set spef $::env(PARASITICS_SPEF)
foreach file [list $layout $spef] {
  if {![file exists $file]} {
    error "$file does not exist"
  }
}
set_thread_count 1
foreach lib [list $cell_lib_slow {*}$macro_libs_slow] {
  read_liberty $lib
}
read_db $layout

# Time every endpoint with one source of parasitics
if {$task eq "time"} {
  set source $::env(PARASITICS_SOURCE)
  set output [open $::env(PARASITICS_OUT).part w]
  if {$source eq "extract"} {
    puts $output "SOURCE extracted"
    read_spef $spef
  } else {
    if {![file exists $source]} {
      error "$source does not exist"
    }
    set kind $::env(PARASITICS_ESTIMATE)
    puts $output "SOURCE [file tail $source] $kind"
    source $source
    tee -variable log [list estimate_parasitics -$kind]
    set missing [regexp -all {EST-0026} $log]
    if {$missing > 0} {
      puts $output "NOTE $missing pins without a global route, their nets estimated in part"
    }
  }
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  puts $output "WNS [sta::time_sta_ui [sta::worst_slack_cmd max]]"
  set endpoints 0
  foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      puts $output "ENDPOINT [get_full_name $pin] $slack"
      incr endpoints
    }
  }
  puts $output "RESULT $endpoints endpoints"
  close $output
  file rename -force $::env(PARASITICS_OUT).part $::env(PARASITICS_OUT)
  puts "Timed $endpoints endpoints with [file tail $source] parasitics"
  exit 0
}

# Measure each routed net
if {$task ne "fit"} {
  error "PARASITICS_TASK is $task, not time or fit"
}
set work $::env(PARASITICS_WORK)
file mkdir $work
set totals [read_spef_totals $spef]
set names [list]
set types [dict create]
set wires [dict create]
set lengths [dict create]
foreach type {SIGNAL CLOCK} {
  foreach layer [concat $metals $cuts] {
    dict set lengths $type $layer 0.0
  }
}
set skipped 0
foreach net [[ord::get_db_block] getNets] {
  set type [$net getSigType]
  if {$type ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
    continue
  }
  set name [plain [$net getName]]
  if {![dict exists $totals $name]} {
    incr skipped
    continue
  }
  set wire [wire_figures $net]
  lappend names $name
  dict set types $name $type
  dict set wires $name [dict values $wire]
  dict for {layer length} $wire {
    dict set lengths $type $layer [expr {[dict get $lengths $type $layer] + $length}]
  }
}
if {$skipped > 0} {
  error "$skipped routed nets of $layout have no parasitics in $spef"
}
puts "Measured [llength $names] routed nets"

# Fit the routed wires of each kind of net
set metal_count [llength $metals]
foreach type {SIGNAL CLOCK} {
  set picked [lmap name $names {expr {[dict get $types $name] eq $type ? $name : [continue]}}]
  set rows [lmap name $picked {dict get $wires $name}]
  set metal_rows [lmap row $rows {lrange $row 0 [expr {$metal_count - 1}]}]
  dict set routed_fits $type capacitance [least_squares $metal_rows [lmap name $picked {lindex [dict get $totals $name] 0}]]
  dict set routed_fits $type resistance [least_squares $rows [lmap name $picked {lindex [dict get $totals $name] 1}]]
  dict set counts $type [llength $picked]
}
puts "Fitted the routed wires"

# Trace the estimate's own lengths
# Each run gives unit resistance and capacitance to one metal, the vias or the
# placement's wires and nothing else, so that each net's estimated total is its
# estimated length or via count there.
proc estimate_totals {kind unit} {
  global metals cuts work
  foreach layer $metals {
    set value [expr {$layer eq $unit ? 1e-3 : 0.0}]
    set_layer_rc -layer $layer -resistance $value -capacitance $value
  }
  foreach cut [concat $cuts TopVia1 TopVia2] {
    set_layer_rc -via $cut -resistance [expr {$unit eq "via" ? 1e-3 : 0.0}]
  }
  foreach type {signal clock} {
    set value [expr {$unit eq "wire" ? 1e-3 : 0.0}]
    set_wire_rc -$type -resistance $value -capacitance $value
  }
  set file $work/unit_$unit.spef
  estimate_parasitics -$kind -spef_file $file
  set totals [read_spef_totals $file]
  file delete $file
  puts "Estimated $kind lengths on $unit"
  return $totals
}
foreach unit [concat $routed_metals via] {
  dict set traced $unit [estimate_totals global_routing $unit]
}
dict set traced wire [estimate_totals placement wire]
foreach name $names {
  foreach unit [concat $routed_metals via wire] {
    if {![dict exists $traced $unit $name]} {
      error "the $unit estimate has no parasitics for $name"
    }
  }
  dict set estimated $name capacitance [lmap unit $routed_metals {expr {[lindex [dict get $traced $unit $name] 0] * 1e3}}]
  dict set estimated $name resistance [lmap unit [concat $routed_metals via] {expr {[lindex [dict get $traced $unit $name] 1] * 1e3}}]
  dict set estimated $name wire [lmap value [dict get $traced wire $name] {expr {$value * 1e3}}]
}

# Fit the global route estimate on all nets and the placement estimate on each kind
# Plain least squares lets the long nets set the values, and the many short
# nets, which the estimates draw from gcell centre to gcell centre, come out
# heavy. Weighting the short nets up moves the global route estimate of the
# frame buffer channel to the optimistic side, so it is not done.
dict set estimate_fit capacitance [least_squares [lmap name $names {dict get $estimated $name capacitance}] \
  [lmap name $names {lindex [dict get $totals $name] 0}]]
dict set estimate_fit resistance [least_squares [lmap name $names {dict get $estimated $name resistance}] \
  [lmap name $names {lindex [dict get $totals $name] 1}]]
foreach type {SIGNAL CLOCK} {
  set picked [lmap name $names {expr {[dict get $types $name] eq $type ? $name : [continue]}}]
  foreach quantity {capacitance resistance} index {0 1} {
    dict set placement_fit $type $quantity [lindex [least_squares \
      [lmap name $picked {list [lindex [dict get $estimated $name wire] $index]}] \
      [lmap name $picked {lindex [dict get $totals $name] $index}]] 0]
  }
}
puts "Fitted the estimates"

# Read the platform's values
set platform [dict create]
set channel [open $platform_dir/setRC.tcl]
foreach line [split [read $channel] \n] {
  if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
    dict set platform $layer [list $resistance $capacitance]
  } elseif {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> via resistance]} {
    dict set platform $via [list $resistance ""]
  } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $line -> type resistance capacitance]} {
    dict set platform [string toupper $type] [list $resistance $capacitance]
  }
}
close $channel
foreach layer [concat $metals $cuts TopVia1 TopVia2 SIGNAL CLOCK] {
  if {![dict exists $platform $layer]} {
    error "$platform_dir/setRC.tcl gives no value for $layer"
  }
}

# Collect the values to write
set values [dict create]
foreach layer $routed_metals r [lrange [dict get $estimate_fit resistance] 0 end-1] c [dict get $estimate_fit capacitance] {
  dict set values $layer [list $r $c]
}
dict set values Metal1 [dict get $platform Metal1]
foreach cut $cuts {
  dict set values $cut [list [lindex [dict get $estimate_fit resistance] end] ""]
}
foreach cut {TopVia1 TopVia2} {
  dict set values $cut [dict get $platform $cut]
}
foreach type {SIGNAL CLOCK} {
  dict set values $type [list [dict get $placement_fit $type resistance] [dict get $placement_fit $type capacitance]]
}
dict for {layer value} $values {
  foreach figure $value {
    if {$figure ne "" && $figure <= 0} {
      error "the fit gives $layer a value of $figure"
    }
  }
}

# Report resistance in ohm and capacitance in fF, per micron or per via
proc ohm_ff {value} {
  lmap figure $value {
    if {$figure eq ""} {
      string cat -
    } else {
      format %.4f [expr {$figure * 1e3}]
    }
  }
}
set report [open $::env(PARASITICS_REPORT) w]
puts $report "Layout: $layout"
puts $report "Parasitics: [file normalize $spef]"
puts $report "Nets: [dict get $counts SIGNAL] signal, [dict get $counts CLOCK] clock"
puts $report ""
puts $report "Routed wires fitted on their own lengths"
puts $report [format "%-7s %-6s %10s %8s %8s %8s %8s" Layer Nets Length R_platf R_routed C_platf C_routed]
foreach type {SIGNAL CLOCK} {
  set fitted_r [dict get $routed_fits $type resistance]
  set fitted_c [dict get $routed_fits $type capacitance]
  foreach layer [concat $metals $cuts] r $fitted_r c [concat $fitted_c [lrepeat [llength $cuts] ""]] {
    set length [dict get $lengths $type $layer]
    if {$length == 0} {
      lassign {"" ""} r c
    }
    puts $report [format "%-7s %-6s %10.0f %8s %8s %8s %8s" $layer [string tolower $type] $length \
      {*}[ohm_ff [list [lindex [dict get $platform $layer] 0]]] {*}[ohm_ff [list $r]] \
      {*}[ohm_ff [list [lindex [dict get $platform $layer] 1]]] {*}[ohm_ff [list $c]]]
  }
}
puts $report ""
puts $report "Values written, fitted on the estimates' own lengths"
set amounts [dict create]
foreach unit [concat $routed_metals via wire] {
  dict set amounts $unit 0.0
}
foreach name $names {
  foreach unit $routed_metals length [dict get $estimated $name capacitance] {
    dict set amounts $unit [expr {[dict get $amounts $unit] + $length}]
  }
  dict set amounts via [expr {[dict get $amounts via] + [lindex [dict get $estimated $name resistance] end]}]
  dict set amounts wire [expr {[dict get $amounts wire] + [lindex [dict get $estimated $name wire] 0]}]
}
puts $report [format "%-7s %10s %8s %8s %8s %8s" Layer Estimated R_platf R_calib C_platf C_calib]
foreach layer [concat $metals $cuts TopVia1 TopVia2 SIGNAL CLOCK] {
  set label [expr {$layer in {SIGNAL CLOCK} ? "[string tolower $layer]*" : $layer}]
  set amount ""
  if {$layer in $routed_metals} {
    set amount [format %.0f [dict get $amounts $layer]]
  } elseif {$layer eq "Via1"} {
    set amount "[format %.0f [dict get $amounts via]]**"
  } elseif {$layer eq "SIGNAL"} {
    set amount "[format %.0f [dict get $amounts wire]]***"
  }
  puts $report [format "%-7s %10s %8s %8s %8s %8s" $label $amount {*}[ohm_ff [list [lindex [dict get $platform $layer] 0]]] \
    {*}[ohm_ff [list [lindex [dict get $values $layer] 0]]] {*}[ohm_ff [list [lindex [dict get $platform $layer] 1]]] \
    {*}[ohm_ff [list [lindex [dict get $values $layer] 1]]]]
}
puts $report "* placement estimate (set_wire_rc)  ** all vias  *** all nets"
puts $report ""
puts $report "Global route estimate over extracted capacitance, summed over the nets in each range"
puts $report [format "%-12s %6s %9s %9s" "Extracted" Nets Platform Calibrated]
foreach {low high} {0 0.01 0.01 0.05 0.05 0.15 0.15 1e9} {
  set count 0
  set sums {0.0 0.0 0.0}
  foreach name $names {
    set extracted [lindex [dict get $totals $name] 0]
    if {$extracted < $low || $extracted >= $high} {
      continue
    }
    incr count
    set lengths_estimated [dict get $estimated $name capacitance]
    set before [tcl::mathop::+ 0.0 {*}[lmap layer $routed_metals length $lengths_estimated {expr {[lindex [dict get $platform $layer] 1] * $length}}]]
    set after [tcl::mathop::+ 0.0 {*}[lmap layer $routed_metals length $lengths_estimated {expr {[lindex [dict get $values $layer] 1] * $length}}]]
    set sums [list [expr {[lindex $sums 0] + $extracted}] [expr {[lindex $sums 1] + $before}] [expr {[lindex $sums 2] + $after}]]
  }
  set range [expr {$high > 1 ? "over [expr {round($low * 1e3)}] fF" : "[expr {round($low * 1e3)}]-[expr {round($high * 1e3)}] fF"}]
  puts $report [format "%-12s %6d %9.3f %9.3f" $range $count [expr {[lindex $sums 1] / [lindex $sums 0]}] [expr {[lindex $sums 2] / [lindex $sums 0]}]]
}
close $report
puts [read [open $::env(PARASITICS_REPORT)]]

# Scale capacitance to the other corners as their extraction does
set scales [dict create]
set folder [file dirname $spef]
foreach corner {slow typ fast} {
  set file $folder/$corner.spef
  if {![file exists $file]} {
    error "$file does not exist"
  }
  set channel [open $file]
  set unit ""
  while {[gets $channel line] >= 0 && ![string match {\*NAME_MAP*} $line]} {
    regexp {^\*C_UNIT (\S+) PF} $line -> unit
  }
  close $channel
  if {$unit eq ""} {
    error "$file has no *C_UNIT line in its header"
  }
  dict set scales $corner $unit
}
set base [dict get $scales slow]
dict for {corner unit} $scales {
  dict set scales $corner [format %.4g [expr {$unit / $base}]]
}

# Write the values of each corner
set output [open $::env(PARASITICS_OUT).part w]
puts $output "# Generated by make calibrate (scripts/calibrate_parasitics.tcl), do not edit"
puts $output "# Gabbro-MRP wire parasitics"
puts $output "# Fitted by least squares to the slow extraction of [llength $names] nets of $layout"
puts $output "# on the lengths that the global route and placement estimates give each net."
puts $output "# Metal1, TopVia1 and TopVia2 carry no routed wire and keep the platform's values."
puts $output ""
puts $output "# Source only after define_corners, because a value for one corner set"
puts $output "# before another corner is defined crashes this OpenROAD version."
puts $output "set scales {$scales}"
puts $output "foreach scene \[sta::scenes\] {"
puts $output "  set scale \[expr {\[dict exists \$scales \$scene\] ? \[dict get \$scales \$scene\] : 1.0}\]"
puts $output ""
puts $output "  # Set resistance in kohm and capacitance in pF per micron"
foreach layer $metals {
  lassign [dict get $values $layer] r c
  puts $output [format "  set_layer_rc -corner \$scene -layer %s -resistance %.5g -capacitance \[expr {%.5g * \$scale}\]" $layer $r $c]
}
foreach type {signal clock} {
  lassign [dict get $values [string toupper $type]] r c
  puts $output [format "  set_wire_rc -corner \$scene -%s -resistance %.5g -capacitance \[expr {%.5g * \$scale}\]" $type $r $c]
}
puts $output ""
puts $output "  # Set resistance in kohm per via"
foreach cut [concat $cuts TopVia1 TopVia2] {
  puts $output [format "  set_layer_rc -corner \$scene -via %s -resistance %.5g" $cut [lindex [dict get $values $cut] 0]]
}
puts $output "}"
close $output
file rename -force $::env(PARASITICS_OUT).part $::env(PARASITICS_OUT)
puts "Wrote $::env(PARASITICS_OUT)"
