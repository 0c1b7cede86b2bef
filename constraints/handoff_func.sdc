# Gabbro-MRP functional mode for the timing model

# Read on the built tree only, by the hand-off sessions. write_timing_model sets
# its own arrivals at the ports and drops the derates, so the port budgets are
# left out here and the rest of the functional mode is kept.
set constraints_dir [file dirname [file normalize [info script]]]

# Leave the inputs undriven and the outputs unloaded
# The model would count an input's driving cell into its arcs, the clock
# port's into every arc, and the top adds its own drivers. Its output tables
# are made for the load of the block's own wires, but from arrivals with the
# external load.
foreach command {set_driving_cell set_load} {
  rename $command func_$command
  proc $command {args} {}
}

# Give the divided clocks the clk_core port as a second source
# The model makes arcs only for clocks on its ports. The divided clocks keep
# their multiplexer, whose latency through the divider their registers see, and
# the port relates the arcs of their domains to clk_core.
rename create_generated_clock func_create_generated_clock
proc create_generated_clock {args} {
  set name [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
  if {$name in {clk_rmii clk_mii}} {
    set sources [concat [lindex $args end] [get_ports clk_core]]
    set args [list -add -master_clock clk_core {*}[lrange $args 0 end-1] $sources]
  }
  uplevel 1 [list func_create_generated_clock {*}$args]
}

# Skip the port budgets
foreach command {set_input_delay set_output_delay} {
  rename $command func_$command
  proc $command {args} {}
}

# Skip the bound on the reset wires and its hold exception
# Both ignore the clock latency, which every arc of the model counts. The
# model keeps recovery and removal arcs for the resets, and the top sets its own
# bound on the wires to them.
proc from_resets {arguments} {
  set from [lsearch -exact $arguments -from]
  expr {$from >= 0 && [lsort [lmap object [lindex $arguments $from+1] {get_name $object}]] eq {por_n presetn rst_n}}
}
rename set_max_delay func_set_max_delay
proc set_max_delay {args} {
  if {![from_resets $args]} {
    uplevel 1 [list func_set_max_delay {*}$args]
  }
}
rename set_false_path func_set_false_path
proc set_false_path {args} {
  if {![from_resets $args]} {
    uplevel 1 [list func_set_false_path {*}$args]
  }
}

source $constraints_dir/func.sdc

foreach command {set_driving_cell set_load create_generated_clock set_input_delay set_output_delay set_max_delay set_false_path} {
  rename $command {}
  rename func_$command $command
}

# Keep the divided clocks out of the clk_core domain
set_sense -type clock -stop_propagation -clocks [get_clocks {clk_rmii clk_mii}] [get_ports clk_core]

# Time the forwarded clock ports as outputs of the divided clocks
# A generated clock on an output port gives the model an arc from that port to itself.
delete_generated_clock [get_clocks {rmii_a_ref_clk rmii_b_ref_clk mii_tx_clk mii_rx_clk}]
