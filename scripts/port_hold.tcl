# Hold at the registers behind the line inputs, one corner
# The forwarded clocks' latencies are read with one corner loaded, as
# sign-off does. Prints one PORT_HOLD line for each register input whose
# hold slack from a port is under PORT_HOLD_MARGIN.
source flow/backend.tcl
set stage $::env(STAGE)
set corner $::env(CORNER)
set margin $::env(PORT_HOLD_MARGIN)
load_corners $stage $corner

# Read the stage's extracted parasitics at this corner
set channel [open $build/${stage}_nominal.spef]
set text [read $channel]
close $channel
set scaled $build/${stage}_port_hold_$corner.spef
set channel [open $scaled w]
puts -nonewline $channel [string map [list "*C_UNIT 1 PF" "*C_UNIT [dict get {slow 1.12 fast 0.88} $corner] PF"] $text]
close $channel
read_spef $scaled
file delete $scaled

# Read func on the built tree
set ::clock_tree_built 1
source constraints/func.sdc
set_propagated_clock [all_clocks]

# List the short paths from the line inputs
set inputs [get_ports {rmii_a_rxd* rmii_a_crs_dv rmii_a_rx_er rmii_b_rxd* rmii_b_crs_dv rmii_b_rx_er mii_txd* mii_tx_en mii_tx_er}]
set count 0
foreach path [find_timing_paths -path_delay min -from $inputs -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
  set pin [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  puts [format "PORT_HOLD %s %s %.3f from %s" $corner $pin $slack $start]
  incr count
}
puts "Port hold at $corner: $count register inputs under [format %.3f $margin] ns"
