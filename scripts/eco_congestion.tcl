# ECO global route overflow
# Runs one ECO pass (ECO_MODE, shift by default) in BUILD_DIR up to its
# incremental global route, with the router's overflow printed per layer, and
# lists what lies in each gcell that overflows. The pass stops there, so
# BUILD_DIR must be a scratch folder that holds the pass's starting database
# and its nominal SPEF.
if {![info exists ::env(ECO_MODE)]} {
  set ::env(ECO_MODE) shift
}

# Stop the pass at its incremental route
# With ECO_CLEAR_ADJUSTMENTS=1 the layer adjustments that the routing stage
# stored in the database are set to 0 ahead of the incremental route.
rename global_route eco_global_route
proc global_route {args} {
  if {"-start_incremental" in $args && [info exists ::env(ECO_CLEAR_ADJUSTMENTS)] \
      && $::env(ECO_CLEAR_ADJUSTMENTS) eq "1"} {
    foreach layer {Metal2 Metal3 Metal4 Metal5} {
      set_global_routing_layer_adjustment $layer 0
    }
    puts "Layer adjustments set to 0"
  }
  if {"-end_incremental" ni $args} {
    return [uplevel 1 [list eco_global_route {*}$args]]
  }
  set_debug_level GRT checkRoute3D 1
  tee -variable log [list eco_global_route {*}$args]
  read_overflow $log
  exit 0
}

# List every overflow with what takes the tracks of its gcell
# The router prints each edge that overflows on one layer with its gcell and
# the gcell's centre, and the layer's adjustment is read back from the database.
proc read_overflow {log} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set found 0
  foreach {line direction column row level x y} [regexp -all -inline \
      {3D ([HV]) Overflow: x(\d+) y(\d+) l(\d+) - Real coordinates: \((\d+), (\d+)\)} $log] {
    incr found
    set layer [$tech findRoutingLayer $level]
    set x0 [lindex $xs $column]
    set y0 [lindex $ys $row]
    set x1 [lindex $xs [expr {$column + 1}]]
    set y1 [lindex $ys [expr {$row + 1}]]
    set tracks [expr {(($direction eq "V" ? $x1 - $x0 : $y1 - $y0)) / [$layer getPitch]}]
    puts [format "OVERFLOW %s %s edge at gcell %d %d, box %.2f %.2f %.2f %.2f um, %d tracks, adjustment %.2f" \
      [$layer getName] [expr {$direction eq "V" ? "vertical" : "horizontal"}] $column $row \
      [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}] [expr {$x1 / 1000.0}] [expr {$y1 / 1000.0}] \
      $tracks [$layer getLayerAdjustment]]

    # Supply shapes on the layer, vias included
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire xMax] < $x0 || [$wire xMin] > $x1 || [$wire yMax] < $y0 || [$wire yMin] > $y1} {
            continue
          }
          if {[$wire isVia]} {
            set via [$wire getBlockVia]
            if {$via eq "NULL"} {
              set via [$wire getTechVia]
            }
            foreach box [$via getBoxes] {
              if {[$box getTechLayer] ne $layer} {
                continue
              }
              puts [format "  SUPPLY %s via %s, %.2f by %.2f um at %.2f %.2f" [$net getName] [$via getName] \
                [expr {[$box getDX] / 1000.0}] [expr {[$box getDY] / 1000.0}] \
                [expr {[$wire xMin] / 1000.0}] [expr {[$wire yMin] / 1000.0}]]
            }
          } elseif {[$wire getTechLayer] eq $layer} {
            puts [format "  SUPPLY %s wire %.2f by %.2f um at %.2f %.2f" [$net getName] \
              [expr {[$wire getDX] / 1000.0}] [expr {[$wire getDY] / 1000.0}] \
              [expr {[$wire xMin] / 1000.0}] [expr {[$wire yMin] / 1000.0}]]
          }
        }
      }
    }

    # Blockages and cells
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
        puts "  BLOCKAGE [expr {[$blockage isSoft] ? "soft" : "hard"}] placement blockage"
      }
    }
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] eq $layer && [$box xMax] >= $x0 && [$box xMin] <= $x1 \
          && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
        puts "  BLOCKAGE routing obstruction on [$layer getName]"
      }
    }
    set cells [list]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        lappend cells "[$inst getName] ([[$inst getMaster] getName])"
      }
    }
    puts "  CELLS [llength $cells]: [join $cells {, }]"
  }
  puts "ECO congestion: $found overflowing edges in the incremental global route of the $::env(ECO_MODE) pass"
  puts "Session $::env(ECO_MODE): done"
}

source flow/eco.tcl
puts "FAIL the $::env(ECO_MODE) pass ended before its incremental global route"
exit 1
