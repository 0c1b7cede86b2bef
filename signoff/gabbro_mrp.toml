# Gabbro-MRP sign-off
include = ["signoff/gabbro_mrp.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

# The divided clocks come from div2 and div4 on clk_core and rise with it.
related_clocks = [["clk_core", "clk_rmii", "clk_mii"]]

# the final layout by default, an earlier stage by -D layout=PATH
[vars]
layout = "build/gabbro_mrp/final.odb"

[files]
synth = "build/gabbro_mrp/1_synth.v"
odb = "$layout"
gds = "build/gabbro_mrp/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# memories
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

# scan budgets at the tester, 40% of the shift period at each end of a chain,
# with no hold time after the edge
[[timing.port]]
name = ["scan_in*", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 16.0]

# dividers, at a port in shift through scan_en alone
[[timing.offset]]
name = ["u_clocks.div2$_DFF_PN0_", "u_clocks.div4$_DFF_PN0_"]
reason = "the dividers are clocked from the root of clk_core, about 1.7 ns ahead of the mean arrival at the slow corner, so that the divided trees, which start at their outputs, reach their registers with the core tree. In shift scan_en reaches their scan enables, and those paths keep over 17 ns of setup slack"

# scan ports in func, where the stitched chains are timed at the core period
# with the shares that constraints/func.sdc gives them
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.8, 4.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 4.0]

# the line, host and APB ports under the tester, with the chains' budget
[[timing.port]]
name = ["rmii_a_*", "rmii_b_*", "mii_*", "apb_*", "irq"]
modes = ["shift"]
input_ns = [2.0, 16.0]
output_ns = [0.0, 16.0]

# scan
# The netlist checks against the RTL hold only scan_en, at 0. It selects the
# scan input at every flip-flop, which the RTL lacks, and in the RTL it only
# opens the clock gates. The chains that it selects are checked by the shift
# simulations of the stitched and delivered netlists, and its timing by the
# shift mode. scan_mode is left free, because the clock multiplexers and reset
# bypasses that it drives are RTL logic on both sides.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan, and the eight chains are stitched with lockup latches after global placement, so scan_in and scan_out are connected only in the layout"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between consecutive flip-flops of a chain on different clock branches, open while the launching branch is low"

[[allow]]
what = "constant_output"
names = ["mii_rx_er"]
reason = "the block never signals a receive error to the CPU's MAC, so the output is held low as the interface specification states"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "registers sit at word addresses, so the byte address bits are ignored, and the registered apb_pready can rise no earlier than the access phase, so the slave needs no apb_penable"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "por_n", "presetn"]
modes = ["func"]
reason = "outside resets, asserted at once and released through a two-stage synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "por_n", "presetn"]
modes = ["shift"]
reason = "scan mode takes the resets straight to every flip-flop, past their synchronizers, and the tester moves them only with the clock stopped"

# APB handshake
# Registers that drive a unit's output take the top-level net's name in the
# flat netlist (reg_addr and the rest), so they are named so here.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request"]
reason = "four-phase request from pclk into u_apb.u_sync_request"

[[crossing]]
scheme = "qualified"
from = ["reg_write", "reg_addr", "reg_wdata"]
reason = "held from before the request rises until it falls, and taken on clk_core only after the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.acknowledge"]
reason = "four-phase acknowledge from clk_core into u_apb.u_sync_acknowledge"

[[crossing]]
scheme = "qualified"
from = ["reg_rdata", "reg_err"]
reason = "registers without a reset, so they hold from the response until the next access, through a core reset too. The pclk side loads them only after the synchronized acknowledge, and sees the core reset only through u_sync_core_ready on pclk edges"

# interrupt
[[crossing]]
scheme = "synchroniser"
from = ["irq_core"]
reason = "interrupt level from clk_core into u_apb.u_sync_irq"

# core reset seen from pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_resets.core_sync_n"]
to = ["u_apb.u_sync_core_ready.stage1"]
reason = "the core reset, taken as data into u_apb.u_sync_core_ready so that the pclk side refuses accesses from two pclk cycles after its assertion until two after its release, and its refusal changes only on pclk edges"

[[crossing]]
scheme = "other"
from = ["u_resets.core_sync_n"]
to = ["reg_write", "reg_addr", "reg_wdata"]
reason = "the capture registers clear with the core reset. The pclk side loads them afresh and raises a request only two pclk cycles after the release, through u_sync_core_ready"

# power on the testbench's sustained workload
[power]
workload = "test=workload"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"

# hand-off views, which make handoff builds and make handoff-commit copies to views/
[[rebuilt]]
committed = "views/gabbro_mrp_*.lib"
built = "build/gabbro_mrp/handoff/gabbro_mrp_*.lib"

[[rebuilt]]
committed = "views/gabbro_mrp.lef"
built = "build/gabbro_mrp/handoff/gabbro_mrp.lef"
