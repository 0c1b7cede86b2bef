# Gabbro-MRP scan shift mode

set constraints_dir [file dirname [file normalize [info script]]]

# core clock from the tester at 25 MHz
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 1.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# The clock multiplexers pass clk_core to every output clock port in this mode,
# so each port carries the core clock to the tester.
create_generated_clock -name rmii_a_ref_clk -source [get_ports clk_core] -combinational [get_ports rmii_a_ref_clk]
create_generated_clock -name rmii_b_ref_clk -source [get_ports clk_core] -combinational [get_ports rmii_b_ref_clk]
create_generated_clock -name mii_tx_clk -source [get_ports clk_core] -combinational [get_ports mii_tx_clk]
create_generated_clock -name mii_rx_clk -source [get_ports clk_core] -combinational [get_ports mii_rx_clk]
set forwarded [get_clocks {rmii_a_ref_clk rmii_b_ref_clk mii_tx_clk mii_rx_clk}]
set_clock_uncertainty -setup 1.2 $forwarded
set_clock_uncertainty -hold 0.05 $forwarded

# propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold scan_mode high, so that the clock multiplexers pass clk_core to every
# domain and the resets bypass their synchronizers.
set_case_analysis 1 [get_ports scan_mode]

source $constraints_dir/electrical.sdc

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]

# Scan chains and their enable. The tester's drive and strobe, with the pads
# and the board, take 16 ns (40%) of the 40 ns period at each end of a chain,
# with no hold time after the edge. scan_en is timed rather than held, so that
# its paths to every scan flip-flop and clock gate are checked.
set scan_inputs [get_ports {scan_in* scan_en}]
set_input_delay {*}$outside -max 16.0 $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max 16.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# Other data ports under the tester, with the budget of the chains
set line_inputs [get_ports {rmii_a_rxd* rmii_a_crs_dv rmii_a_rx_er rmii_b_rxd* rmii_b_crs_dv rmii_b_rx_er mii_txd* mii_tx_en mii_tx_er apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set line_outputs [get_ports {rmii_a_txd* rmii_a_tx_en rmii_b_txd* rmii_b_tx_en mii_rxd* mii_rx_dv mii_rx_er apb_prdata* apb_pready apb_pslverr irq}]
set_input_delay {*}$outside -max 16.0 $line_inputs
set_input_delay {*}$outside -min 2.0 $line_inputs
set_output_delay {*}$outside -max 16.0 $line_outputs
set_output_delay {*}$outside -min 0.0 $line_outputs

# The resets bypass their synchronizers in scan mode and reach every flip-flop,
# and the tester changes them only while the clock is stopped. Bound the
# assertion to half the shift period across that large net.
set_max_delay -ignore_clock_latency 20.0 -from [get_ports {rst_n por_n presetn}]
# Hold on the raw resets is not checked, see the bound above.
set_false_path -hold -from [get_ports {rst_n por_n presetn}]
