# Gabbro-MRP timing model against the block

# Port groups
set groups {
  {"ring port A" {rmii_a_*}}
  {"ring port B" {rmii_b_*}}
  {"host MII" {mii_*}}
  {APB {apb_* irq}}
  {scan {scan_in* scan_out* scan_en scan_mode}}
  {resets {rst_n por_n presetn}}
}
# Join the sessions into the table under tclsh
if {[info commands sta::report_path_end] eq ""} {
  lassign $argv tolerance table
  set files [lrange $argv 2 end]
  set values [dict create]
  set faults [list]
  set corners [list]
  foreach file $files {
    if {![file exists $file]} {
      lappend faults "$file: session wrote nothing"
      continue
    }
    set channel [open $file]
    set lines [split [string trim [read $channel]] \n]
    close $channel
    if {[lindex $lines end] ne "END"} {
      lappend faults "$file: session stopped before its end"
    }
    foreach line [lrange $lines 0 end-1] {
      if {[llength $line] != 6 || [lindex $line 0] ni {block model}} {
        lappend faults "$file: unread line '$line'"
        continue
      }
      lassign $line side corner group figure port value
      if {$corner ni $corners} {
        lappend corners $corner
      }
      dict set values $corner $group $figure $port $side $value
    }
  }

  # Compare port by port, and keep the worst of each group
  set rows [list]
  set worst [dict create]
  set failing [list]
  foreach corner $corners {
    dict for {group by_figure} [dict get $values $corner] {
      dict for {figure by_port} $by_figure {
        set block_worst ""
        set model_worst ""
        set largest ""
        dict for {port sides} $by_port {
          foreach side {block model} {
            set $side [expr {[dict exists $sides $side] ? [dict get $sides $side] : "-"}]
          }
          if {$block eq "-" || $model eq "-"} {
            lappend failing "$corner $group $figure at $port: block $block, model $model"
            continue
          }
          if {$block_worst eq "" || $block > $block_worst} {
            set block_worst $block
          }
          if {$model_worst eq "" || $model > $model_worst} {
            set model_worst $model
          }
          set difference [expr {$model - $block}]
          if {$largest eq "" || abs($difference) > abs([lindex $largest 0])} {
            set largest [list $difference $port]
          }
          if {abs($difference) > $tolerance} {
            lappend failing [format "%s %s %s at %s: model %.3f ns, block %.3f ns, %+.0f ps" \
              $corner $group $figure $port $model $block [expr {1000 * $difference}]]
          }
        }
        if {$largest eq ""} {
          continue
        }
        lassign $largest difference port
        lappend rows [format "%-12s %-6s %-24s %8.3f %8.3f %+6.0f  %s" \
          $group $corner $figure $block_worst $model_worst [expr {1000 * $difference}] $port]
        if {![dict exists $worst $corner] || abs($difference) > abs([lindex [dict get $worst $corner] 0])} {
          dict set worst $corner [list $difference "$group $figure at $port"]
        }
      }
    }
  }

  set channel [open $table w]
  puts $channel "Timing model against the block, func mode"
  puts $channel "Worst figure of each port group in ns, and the largest difference of one port (model minus block) in ps; tolerance [expr {round(1000 * $tolerance)}] ps"
  puts $channel ""
  puts $channel [format "%-12s %-6s %-24s %8s %8s %6s  %s" Group Corner Figure Block Model Diff "Port of the largest difference"]
  foreach row $rows {
    puts $channel $row
  }
  puts $channel ""
  foreach corner $corners {
    if {[dict exists $worst $corner]} {
      lassign [dict get $worst $corner] difference where
      puts $channel [format "Largest difference at %s: %+.0f ps, %s" $corner [expr {1000 * $difference}] $where]
    }
  }
  close $channel

  set channel [open $table]
  puts -nonewline [read $channel]
  close $channel
  foreach line [concat $failing $faults] {
    puts "FAIL $line"
  }
  if {[llength $failing] > 0 || [llength $faults] > 0 || [llength $rows] == 0} {
    puts "Model comparison failed: [llength $failing] figures over [expr {round(1000 * $tolerance)}] ps or missing, [llength $faults] faults"
    exit 1
  }
  puts "Model comparison passed: $table"
  exit 0
}

set side $::env(HANDOFF_SIDE)
set corner $::env(CHECK_CORNER)
set out [open $::env(CHECK_OUT) w]

# Read the block with its parasitics, or its abstract and model in a wrapper of the same ports
# Both are timed without derates or clock uncertainty.
if {$side eq "block"} {
  set ::env(CHECK_MODE) handoff_func
  source scripts/layout_timing.tcl
} else {
  source flow/kit.tcl
  set_thread_count 1
  read_lef $tech_lef
  read_lef $::env(HANDOFF_LEF)
  read_liberty $::env(HANDOFF_MODEL)
  set wrapper [file rootname $::env(CHECK_OUT)].v
  set channel [open $::env(HANDOFF_NETLIST)]
  set ports [list]
  set declarations [list]
  while {[gets $channel line] >= 0 && ![string match *endmodule* $line]} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
      lappend ports ".$name\($name\)"
      lappend declarations "  $direction $range$name;"
    }
  }
  close $channel
  set channel [open $wrapper w]
  puts $channel "module ${design}_wrapper ([join [lmap port $ports {regsub {^\.(\w+)\(.*} $port {\1}}] {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  $design block ([join $ports {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design ${design}_wrapper
  puts "Session model $corner: [file tail $::env(HANDOFF_MODEL)] in a wrapper of [llength $ports] port declarations"

  # Take the port clocks of the functional mode
  set channel [open $::env(HANDOFF_SDC)]
  foreach line [split [read $channel] \n] {
    if {[regexp {^create_clock .*get_ports \{(clk_core|pclk)\}} $line]} {
      eval $line
    }
  }
  close $channel
  set_propagated_clock [all_clocks]
  sta::set_analysis_type_cmd on_chip_variation
}

# Load the outputs as the functional mode does
rename set_driving_cell compare_set_driving_cell
proc set_driving_cell {args} {}
source constraints/electrical.sdc
rename set_driving_cell {}
rename compare_set_driving_cell set_driving_cell
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]
sta::set_report_path_digits 4

# Time the ports against a clock of their own
# Its edges are taken off every figure, and the exceptions between the
# functional clocks don't apply to it.
create_clock -name ports -period 10

source scripts/port_paths.tcl

# Measure every port of every group
foreach group $groups {
  lassign $group name patterns
  set inputs [list]
  set outputs [list]
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  if {[llength $inputs] > 0} {
    set_input_delay 0 -clock ports $inputs
  }
  if {[llength $outputs] > 0} {
    set_output_delay 0 -clock ports $outputs
  }
  set count 0
  foreach port [concat $inputs $outputs] {
    foreach figure [expr {$port in $inputs ? {setup hold} : {{clock to output}}}] {
      dict for {clock value} [port_figures $port $figure] {
        puts $out [list $side $corner $name "$figure $clock" [get_full_name $port] [format %.4f $value]]
        incr count
      }
    }
  }
  puts "Session $side $corner: $name, $count figures at [llength $inputs] inputs and [llength $outputs] outputs"
}
puts $out END
close $out
