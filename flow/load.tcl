# Gabbro-MRP stage setup
source flow/settings.tcl

set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)

proc read_views {} {
  global cell_lib_slow macro_libs_slow
  foreach lib [list $cell_lib_slow {*}$macro_libs_slow] {
    read_liberty $lib
  }
}

proc load_stage {name} {
  global build platform_dir
  read_views
  read_db $build/$name.odb
  source flow/parasitics.tcl
}

proc write_stage {name} {
  global build
  write_db $build/$name.odb.part
  file rename -force $build/$name.odb.part $build/$name.odb
  puts "Wrote $build/$name.odb"
}

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

proc find_macros {pattern} {
  set found [list]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# Macros must lie inside the core, on the row grid, apart, in R0 or MX
proc check_macros {} {
  global macro_halo
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set macros [find_macros *]
  set faults [list]
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MX}} {
      lappend faults "$name orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width != 0 || ([$box yMin] - [$core yMin]) % $row_height != 0} {
      lappend faults "$name off the row grid"
    }
    if {$grid > 0 && ([$box xMin] % $grid != 0 || [$box yMin] % $grid != 0)} {
      lappend faults "$name off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name not fixed ([$inst getPlacementStatus])"
    }
  }
  set halo [dbu $macro_halo]
  foreach a $macros {
    foreach b $macros {
      if {[string compare [$a getName] [$b getName]] >= 0} {
        continue
      }
      set p [$a getBBox]
      set q [$b getBBox]
      set dx [expr {max([$q xMin] - [$p xMax], [$p xMin] - [$q xMax])}]
      set dy [expr {max([$q yMin] - [$p yMax], [$p yMin] - [$q yMax])}]
      if {$dx < 0 && $dy < 0} {
        lappend faults "[$a getName] overlaps [$b getName]"
      } elseif {max($dx, $dy) < 2 * $halo} {
        lappend faults "[$a getName] within two halos of [$b getName]"
      }
    }
  }
  foreach fault $faults {
    puts "Illegal macro: $fault"
  }
  if {[llength $faults] > 0} {
    error "[llength $faults] macro faults"
  }
  puts "Macros legal: [llength $macros]"
}

# Every supply pin of every instance must be on a supply net
proc check_supply_pins {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        if {$open < 20} {
          puts "Unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins unconnected"
  }
  puts "Supply pins connected"
}

# Read the SDC with ideal clocks and stop on any name that matches nothing
proc read_constraints {} {
  set ::clock_tree_built 0
  tee -variable log [list read_sdc $::env(SDC)]
  set unmatched [regexp -all -inline -line {^.*WARNING STA-[0-9]+.*not found.*$} $log]
  if {[llength $unmatched] > 0} {
    error "[llength $unmatched] constraints in $::env(SDC) match nothing"
  }
}

# Stop on every fault that check_setup finds
# Scan inputs float until the chains are stitched after placement, and a
# forwarded clock's port is a clock source, so neither counts as an endpoint.
proc check_constraints {stage} {
  global reports
  set file $reports/${stage}_check_setup.txt
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $file
  set exempt [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getName] in {SCD SCE}} {
        dict set exempt [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName] scan
      }
    }
  }
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set exempt [get_full_name $source] clock
    }
  }
  set faults 0
  set skipped [dict create scan 0 clock 0]
  set section ""
  foreach line [split [read [open $file]] \n] {
    if {[regexp {^Warning: There (?:are|is) (\d+) (.*)\.$} $line -> count section]} {
      incr faults $count
    } elseif {[string match *unconstrained* $section] && [dict exists $exempt [string trim $line]]} {
      dict incr skipped [dict get $exempt [string trim $line]]
      incr faults -1
    }
  }
  puts "check_setup: $faults faults; [dict get $skipped scan] floating scan inputs and [dict get $skipped clock] clock ports set aside"
  if {$faults > 0} {
    puts [read [open $file]]
    error "check_setup finds $faults faults, see $file"
  }
}
