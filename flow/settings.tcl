# Gabbro-MRP flow settings
source flow/kit.tcl

# Floorplan
# The outline is fixed at RTL freeze, at 1.4:1 from the target utilization of
# the netlist then. A netlist that has grown since may start up to the
# allowance above the target, the tolerance of the floorplan check.
set die_width 2148.48
set die_height 1534.68
set target_utilization 0.54
set utilization_allowance 0.02
set margin_sites 21
set margin_rows 3
set macro_halo 20.0
set channel_min 120.0
set channel_rows_min 80.0
set band_rows_min 20.0
set bank_gap_rows_min 0.0
set centre_width_min 300.0
set strip_width_min 200.0
set row_min_width 10.0

set way_pattern {*u_fdb*u_way*}
set bank_pattern {*u_fbuf*u_bank*}

set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5

# Scan
set scan_chains 8

# Power grid
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 6.0
set strap_pitch 75.6
set macro_stripe_layer Metal5
set macro_stripe_width 3.0
set macro_stripe_pitch 30.0

# Pins
set pin_layer_h Metal3
set pin_layer_v Metal4
set pin_spread 2.4
set ring_pin_span 60.0

# Placement
# Horizontal wires between the strips and the centre pass the band and the
# frame buffer channel, where the grid's via stacks under every TopMetal1 strap
# already take tracks on all layers. Metal3 therefore keeps 0.3 in reserve
# and not half, and Metal5, which no cell pin uses, keeps only 0.05, or those
# channels overflow at the straps.
set layer_adjustments {Metal2 0.65 Metal3 0.3 Metal4 0.15 Metal5 0.05}
