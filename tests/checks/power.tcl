# Power of one traced run at the typical corner
set cell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set design $::env(POWER_DESIGN)
set spef $::env(POWER_SPEF)
set saif $::env(POWER_SAIF)
set corner typ_1p20V_25C

# Read the typical views
read_liberty $cell_dir/lib/sg13g2_stdcell_$corner.lib
foreach macro $::env(POWER_MACROS) {
  read_liberty $sram_dir/lib/${macro}_$corner.lib
}

# Read the design and its wires
if {[file extension $design] eq ".odb"} {
  read_db $design
} else {
  read_verilog $design
  link_design gabbro_mrp
}
read_sdc constraints/func.sdc
if {$spef ne ""} {
  read_spef $spef
  set wires "extracted, $spef"
} elseif {[file extension $design] eq ".odb"} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set wires "estimated from placement"
} else {
  set wires "none"
}

# Annotate the activity of the run
read_saif -scope power_trace/bench/dut $saif

puts "power design $design"
puts "power wires $wires"
puts "power corner $corner"
puts "power activity $saif"
puts "power clock clk_core [get_property [get_clocks clk_core] period] ns"

# Count the cells of the clock group
# report_power puts an instance in its Clock group when every output pin is on a clock
# network, and counts a net's switching power at its driver, so the group holds the tree, its
# nets and their clock pin loads. The internal power of a flip-flop at its clock pin stays in
# the Sequential group. Fill cells and antenna diodes have no output, so they fall in too, and
# they are counted apart because the kit's Liberty gives them no power.
set clock_cells [dict create buffers 0 inverters 0 gates 0 muxes 0 other 0 no_output 0]
foreach inst [get_cells *] {
  set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
  set on_clock 1
  foreach pin $outputs {
    if {![sta::is_clock $pin]} {
      set on_clock 0
      break
    }
  }
  if {!$on_clock} {
    continue
  }
  set master [get_property [get_property $inst liberty_cell] name]
  if {[llength $outputs] == 0} {
    dict incr clock_cells no_output
  } elseif {[string match sg13g2_buf_* $master]} {
    dict incr clock_cells buffers
  } elseif {[string match sg13g2_inv_* $master]} {
    dict incr clock_cells inverters
  } elseif {[string match sg13g2_slgcp_* $master]} {
    dict incr clock_cells gates
  } elseif {[string match sg13g2_mux* $master]} {
    dict incr clock_cells muxes
  } else {
    dict incr clock_cells other
  }
}
puts "power clock network $clock_cells"
report_activity_annotation
report_power -digits 4
