# Gabbro-MRP paths between synchronous clocks

set synchronous {clk_core clk_rmii clk_mii rmii_a_ref_clk rmii_b_ref_clk mii_tx_clk mii_rx_clk}

proc table_line {fields} {
  lassign $fields mode corner from to setup_count setup_slack setup_failing hold_count hold_slack hold_failing
  format "%-5s %-4s %-15s %-15s %6s %8s %5s %6s %8s %5s" \
    $mode $corner $from $to $setup_count $setup_slack $setup_failing $hold_count $hold_slack $hold_failing
}

proc table_head {} {
  set lines [list]
  lappend lines [table_line {"" "" "" "" Setup "" "" Hold "" ""}]
  lappend lines [table_line {Mode Corner From To Ends WNS Fail Ends WNS Fail}]
  join $lines \n
}

proc slack_number {text} {
  expr {[string is double -strict $text] ? $text : ""}
}

# Join the sessions into the report under tclsh
if {[info commands ord::get_db] eq ""} {
  lassign $argv report excerpt
  set files [lrange $argv 2 end]
  set rows [list]
  set paths [dict create]
  set faults [list]
  set header [list]
  foreach file $files {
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
        "PATH *" {
          set words [split $line " "]
          dict lappend paths "[lindex $words 3] [lindex $words 5]" [string range $line 5 end]
        }
        "FAULT *" { lappend faults [string range $line 6 end] }
        "SOURCE *" { if {[string range $line 7 end] ni $header} { lappend header [string range $line 7 end] } }
      }
    }
  }

  # Order the rows by pair, then mode and corner
  set order [dict create]
  foreach row $rows {
    dict lappend order "[lindex $row 2] [lindex $row 3]" $row
  }

  set channel [open $report w]
  foreach line $header {
    puts $channel $line
  }
  puts $channel "Slack in ns, worst of each check between the clocks; Ends counts the endpoints, Fail those with negative slack."
  puts $channel "A pair without a path reads no path, and one of whose clocks a mode lacks reads no clock."
  puts $channel ""
  puts $channel [table_head]
  dict for {pair pair_rows} $order {
    foreach row $pair_rows {
      puts $channel [table_line $row]
    }
  }
  puts $channel ""
  puts $channel "Worst path of each pair, mode and corner, from its start to its end"
  dict for {pair pair_rows} $order {
    foreach line [expr {[dict exists $paths $pair] ? [dict get $paths $pair] : {}}] {
      puts $channel "  $line"
    }
  }
  foreach fault $faults {
    puts $channel "FAIL $fault"
  }
  close $channel

  # Write the excerpt: worst of every session for each pair
  set channel [open $excerpt w]
  puts $channel "Paths between synchronous clocks"
  foreach line $header {
    if {[regexp {^(Layout|Parasitics):} $line]} {
      puts $channel $line
    }
  }
  puts $channel [format "%-15s %-15s %8s %-11s %8s %-11s" From To Setup "" Hold ""]
  dict for {pair pair_rows} $order {
    set worst [dict create setup {} hold {}]
    foreach row $pair_rows {
      lassign $row mode corner from to setup_count setup_slack setup_failing hold_count hold_slack hold_failing
      foreach {check slack} [list setup $setup_slack hold $hold_slack] {
        set value [slack_number $slack]
        if {$value ne "" && ([dict get $worst $check] eq "" || $value < [lindex [dict get $worst $check] 0])} {
          dict set worst $check [list $value "$mode $corner"]
        }
      }
    }
    set cells [list]
    foreach check {setup hold} {
      if {[dict get $worst $check] eq ""} {
        lappend cells "no path" ""
      } else {
        lassign [dict get $worst $check] value where
        lappend cells [format %.3f $value] $where
      }
    }
    puts $channel [format "%-15s %-15s %8s %-11s %8s %-11s" {*}$pair {*}$cells]
  }
  close $channel

  puts [read [open $report]]
  puts "Report: $report"
  puts "Excerpt: $excerpt"
  set failing 0
  foreach row $rows {
    lassign $row mode corner from to setup_count setup_slack setup_failing hold_count hold_slack hold_failing
    foreach {check slack} [list setup $setup_slack hold $hold_slack] {
      set value [slack_number $slack]
      if {$value ne "" && $value < 0} {
        puts "FAIL $mode $corner $from to $to: $check slack $slack ns"
        incr failing
      }
    }
  }
  foreach fault $faults {
    puts "FAIL $fault"
  }
  if {$failing > 0 || [llength $faults] > 0 || [llength $rows] == 0} {
    puts "Clock pair check failed: $failing negative slacks, [llength $faults] faults"
    exit 1
  }
  puts "Clock pair check passed"
  exit 0
}

source scripts/layout_timing.tcl
set out [open $::env(CHECK_OUT) w]
set fault_count 0
puts $out "SOURCE Layout: $layout"
puts $out "SOURCE Parasitics: [regsub {, .*$} $parasitics_note {}]"
puts $out "SOURCE Corner $corner: [file tail [lindex $libraries 0]] and the SRAMs' $macro_view views, in a session of its own"

proc fault {text} {
  incr ::fault_count
  puts "FAIL $::mode $::corner: $text"
  puts $::out "FAULT $::mode $::corner: $text"
}

# Worst path and endpoint counts of one check between two clocks
proc measure {from to delay} {
  set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
    -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $ends] == 0} {
    return [list 0 "no path" - "no path"]
  }
  set worst ""
  set failing 0
  foreach end $ends {
    set slack [get_property $end slack]
    if {$slack < 0} {
      incr failing
    }
    if {$worst eq "" || $slack < [get_property $worst slack]} {
      set worst $end
    }
  }
  set path "[get_full_name [get_property $worst startpoint]] to [get_full_name [get_property $worst endpoint]]"
  list [llength $ends] [format %.3f [get_property $worst slack]] $failing $path
}

# Measure every pair, each way, in every mode and corner
puts "Paths between synchronous clocks"
puts [table_head]
set present [lmap clock [all_clocks] {get_name $clock}]
foreach from $synchronous {
  foreach to $synchronous {
    if {$from eq $to} {
      continue
    }
    set absent [lmap clock [list $from $to] {expr {$clock in $present ? [continue] : $clock}}]
    if {[llength $absent] > 0} {
      set note "[join $absent { and }] not in $mode"
      set fields [list $mode $corner $from $to - "no clock" - - "no clock" -]
      set paths [list $note $note]
    } else {
      lassign [measure $from $to max] setup_count setup_slack setup_failing setup_path
      lassign [measure $from $to min] hold_count hold_slack hold_failing hold_path
      set fields [list $mode $corner $from $to $setup_count $setup_slack $setup_failing $hold_count $hold_slack $hold_failing]
      set paths [list $setup_path $hold_path]
    }
    puts [table_line $fields]
    puts $out [list ROW {*}$fields]
    foreach check {setup hold} slack [list [lindex $fields 5] [lindex $fields 8]] path $paths {
      puts $out "PATH $mode $corner $from to $to $check [expr {[slack_number $slack] eq "" ? "" : "$slack: "}]$path"
    }
  }
}

set result [expr {$fault_count > 0 ? "FAIL" : "PASS"}]
puts $out "RESULT $result"
close $out
puts "Session $mode $corner: done"
