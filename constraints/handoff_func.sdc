# Gabbro-MRP functional mode for the timing model

# Read on the built tree only, by the hand-off sessions. write_timing_model sets
# its own arrivals and loads at the ports and drops the derates, so the port
# budgets are left out here and the rest of the functional mode is kept.
set constraints_dir [file dirname [file normalize [info script]]]

# Drop the driving cell of the clock ports
# The model would count that cell's delay into every arc, and the top adds its own driver.
rename set_driving_cell func_set_driving_cell
proc set_driving_cell {args} {
  set driven [list]
  foreach port [lindex $args end] {
    if {[get_full_name $port] ni {clk_core pclk}} {
      lappend driven $port
    }
  }
  uplevel 1 [list func_set_driving_cell {*}[lrange $args 0 end-1] $driven]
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

source $constraints_dir/func.sdc

foreach command {set_driving_cell create_generated_clock set_input_delay set_output_delay} {
  rename $command {}
  rename func_$command $command
}

# Keep the divided clocks out of the clk_core domain
set_sense -type clock -stop_propagation -clocks [get_clocks {clk_rmii clk_mii}] [get_ports clk_core]

# Time the forwarded clock ports as outputs of the divided clocks
# A generated clock on an output port gives the model an arc from that port to itself.
delete_generated_clock [get_clocks {rmii_a_ref_clk rmii_b_ref_clk mii_tx_clk mii_rx_clk}]
