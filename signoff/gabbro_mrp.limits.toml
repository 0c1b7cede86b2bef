# Gabbro-MRP limits from the block specification
kind = "block"
kit = "ihp-sg13g2"

# Twice the estimate of 31,000 cells, since synthesis settings alone move the count by half
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks in functional mode, setup uncertainty 3% of each period
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 10
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["clk_rmii*", "rmii_a_ref_clk", "rmii_b_ref_clk"]
modes = ["func"]
period_ns = 20
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["clk_mii*", "mii_tx_clk", "mii_rx_clk"]
modes = ["func"]
period_ns = 40
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 25
uncertainty_ns = [0.05, 0.75]

# Scan shift, every flip-flop on clk_core at 25 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40
uncertainty_ns = [0.05, 1.2]

# Ring ports, against clk_rmii or the forwarded REF_CLK
[[timing.port]]
name = ["rmii_a_*", "rmii_b_*"]
modes = ["func"]
input_ns = [1.0, 9.0]
output_ns = [0.0, 9.0]

# Host MII, against clk_mii or the forwarded TX_CLK and RX_CLK
[[timing.port]]
name = ["mii_*"]
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# APB and its interrupt, against pclk
[[timing.port]]
name = ["apb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]

# Pad loads on the ring ports
[[timing.port]]
name = ["rmii_a_*", "rmii_b_*"]
load_ff = 50

# Drivers and loads of every port in every mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

# Line rate on all three ports at once, from the workload run
[[goal]]
figure = "bench_throughput_pct"
min = 100

# Forwarding decision without contention
[[goal]]
figure = "bench_max_decision_cycles"
max = 10

# Flush of the dynamic entries without contention
[[goal]]
figure = "bench_max_flush_cycles"
max = 1040

# Outline from the 54% starting utilization at 1.4:1, fixed at RTL freeze
# (2,148.48 um by 1,534.68 um is 3,297,229 um2)
[[goal]]
figure = "die_area_um2"
max = 3300000
