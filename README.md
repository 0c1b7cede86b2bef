# Gabbro-MRP

Gabbro-MRP is the three-port IEC 62439-2 (Media Redundancy Protocol) ring switch of a
PROFINET switch chip.
Two ring ports (RMII) and a host port (MII, on the PHY side towards the application CPU)
share a cut-through core with one frame buffer of four 1024x32 SRAMs, a four-way filtering
database of four 512x64 SRAMs and a hardware ring manager.
The block is implemented flat in IHP SG13G2 at 100 MHz, as one level named `gabbro_mrp`,
with a functional mode (`func`) and a scan shift mode (`shift`).

![Final layout, cells coloured by unit](runs/layout.png)

The picture shows the cells of the current layout coloured by unit (`make picture`): the
database ways in the north corners with their compare logic in the channels, the frame
buffer banks in the south with the frame buffer logic around them and in the west strip,
the egress queues in the east strip, the bridges in the band between the ways and the banks,
and the APB bridge, registers and statistics in the north centre.
`runs/clock_nets.png` shows the routed clock nets by layer (`make clock-picture`).

**Status: passes the sign-off command, with one target over its figure.** `signoff run` on
the current layout gave `SIGNOFF PASS` with 30 checks passed, the limits of the locked copy
beside it, in run record "Learns through a flush of three passes, two learns of one address
during a flush, and the statistics branch" (run 44). `make checks` on the same build passed
all 29 targets. The starting utilization is 55.5% in the outline that the specification fixed
at RTL freeze, against its 54% target (see "Open items").
The run is not one uninterrupted `make signoff`: `make eco` at commit 06ead26 (run 43) built
every stage from an empty build, and run 44 took run 43's stages up to the final stage into a
build of its own and ran `make eco` with the flow of commit 4c5a11f, whose ECO clock pass
changed. The views were then committed (`make handoff`, `make handoff-commit`), and the
sign-off command and `make checks` ran side by side as `make signoff` runs them. Every ECO
pass of `flow/eco.tcl` is part of the flow that built run 44, and none was set aside.

Release 1.1 (commit ba4de2e) is the last release, with *Gabbro-MRP release 1.1* as its
notes. The current layout was not run with `--release`.

The RTL is frozen. An RTL change needs a reason from a report, a review finding or a failing
test, named in its commit.

## Targets and results

Every figure is from the current layout, run 44 of run record "Learns through a flush of
three passes, two learns of one address during a flush, and the statistics branch".

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, slow corner (1.08 V, 125 C), 5% OCV, both modes | slack at least 0 | +0.380 ns | slack check |
| Hold, slow and fast corners, both modes | slack at least 0 | +0.104 ns | slack check |
| Insertion delay, `clk_core` | 2.7 ns | latest register 2.622 ns in func and 2.622 ns in shift at the slow corner | `make check-clocks` |
| Insertion delay, divided clocks | 3.0 ns | 2.894 ns on `clk_rmii` and 2.603 ns on `clk_mii` at slow | `make check-clocks` |
| Skew within each domain | 0.6 ns | `clk_core` with its 12 SRAM clock pins 0.432 / 0.424 / 0.402 ns (slow / typical / fast) in func and 0.432 / 0.424 / 0.402 ns in shift; divided and `pclk` at most 0.179 ns | `make check-clocks` |
| Skew at crossing flip-flops | 0.6 ns | at most 0.465 ns to `clk_rmii` and 0.167 ns to `clk_mii` in func, 0.298 ns in shift | `make check-clocks` |
| Clock pin slew at the typical corner | 150 ps | 124 ps at most, on every register clock pin in both modes | clocks check |
| Slew and capacitance | Liberty limits | met at every corner in both modes | electrical check |
| Antennas | none | none | antenna check |
| Aspect ratio | 1.4:1 | 2148.48 um by 1534.68 um (1.400) | `make floorplan` |
| Die area | 3,300,000 um2, fixed at RTL freeze | 3,297,229 um2 | goals check |
| Starting utilization | 54% | 55.5% in the fixed outline, **over** by 1.5 points | `make scan` |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5, nothing on TopMetal2 | routing check, `make check-topmetal2` |
| Static IR drop per rail | 3% | passed, fed at the chip's TopMetal2 crossings | IR check |
| Idle standard-cell power | 15% of full load | 13.1% (3.853 of 29.495 mW) | `make check-power` |
| Line rate, three ports at once, 64-byte frames | 100% | 100% | bench `test=workload` |
| Forwarding decision without contention | 10 cycles | 6 | bench `test=latency` |
| Flush of the dynamic entries | 1,040 cycles | 532 | bench `test=flush` |
| Cells, buffers and ties aside | about 31,000 | 31,583 at `QUEUE_DEPTH` 21 | size check |
| DRC and LVS with the kit's decks | clean | clean | DRC and LVS checks |
| Scan chains | 8, balanced | 8 of 859 or 860 cells, 25 lockup latches | `make stitch`, `make check-scan`, `make check-scan-final` |
| Coverage of lines and branches | 90% | 99.2% of lines, 98.4% of branches | coverage check |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, and 19 of 20 in control (default draw) | mutants check |

The sign-off command ran with `--record` on the hand-off of that layout, and
`runs/signoff.csv` holds its figures. The names in the Source column are checks of the
sign-off command or targets of `make checks`, both run on the same build. The paths between
each pair of synchronous clocks, with worst setup and hold at each corner in each mode, are in
`runs/clock_pairs.txt` (`make check-clock-pairs`). Insertion and skew are the project's own
measurements, because the command judges clock latency only at the port registers, and the
skew of `clk_core` counts its 12 SRAM clock pins.

## Open items

`signoff/pending` is empty.

- The starting utilization is 55.5% against the 54% target. The outline was fixed at RTL
  freeze at 54%, and the mends since then add about 100 scan flip-flops. The floorplan and
  its check allow 2 points over the target, and no check fails on it.
- Setup at the slow corner is +0.380 ns, on the database's learn decision. The closing pass
  of the ECO repairs setup with a margin of 0.2 ns, since its rerouted nets read worse once
  extracted.
- A client drops a third MRP frame that arrives for one egress port before the port frees a
  high-queue descriptor, and a ring port that waits for a descriptor keeps the topology change
  frames of up to three ring changes and one test frame for the rounds meanwhile, as the
  interface specification's "Admission" states.
- Each port's waiting learns are held by its learn slot and its bridge, two at most. The units
  document derives that a learn waits at most about 1,060 cycles, against 1,108 cycles for a
  port to make three learns, so no traffic that the interface allows makes a third. That
  bound rests on the derivation alone: no proof covers it, and no bench run reaches the
  longest wait.
- Bench run `test=flush` tells a held learn that a second flush discards from one that waits
  through it only while the second flush's write lands within about 36 cycles of the first
  FLUSH_DONE, while the six held learns are still being applied. It lands 5 cycles after.
- With `CTRL.PORT_EN` clear on both ring ports, the manager's sequence number does not
  advance over the rounds that send nothing.
- Mutant 94 of the control draw survives the bench. `make formal-word3` proves that the term
  can't matter (*Gabbro-MRP design review*, "Word 3 hand-over").
- `make probe-clock-power` on the current layout with the idle activity of `check-power`: the
  545 balance buffers that no gate stops draw 1.204 mW of the idle clock power. The other
  probes of `make probes` were not run on this layout (`runs/probes_run_40.txt` is from run
  40).
- Where the ECO's clock pass took the last stages out of a free-running chain after the swap,
  an `sg13g2_buf_1` stage drives the registers of a leaf net. The clock pin slew at the
  typical corner is 124 ps at `u_fdb.timer_low[3]`, whose leaf net of five registers is driven
  so, against the limit of 150 ps.
- Density was not checked, since the block has no fill.

## Using it

You need the tools installed on the project's machine: Yosys with `read_slang`, OpenROAD
and OpenSTA, Verilator, Icarus Verilog, SymbiYosys with ABC (for `make formal-word3`), KLayout, the IHP SG13G2 PDK in `$PDK_ROOT`, the
OpenROAD flow scripts' IHP platform in `$FLOW_HOME` (its layer map and technology file are
read in place), and the `signoff` command, which is the project's sign-off.

The test command, which CI runs first, is

    signoff run signoff/gabbro_mrp.toml --only lock,design,bench,coverage,mutants

The main make targets are:

| Target | What it does |
|---|---|
| `make ci` | Synthesis through global and detailed placement, with the flow's own checks |
| `make stitch` | The eight scan chains, stitched by placement |
| `make eco` | Clock tree, routing, final views and GDS, and the ECO stage (clock, shift, func, closing and line input passes) |
| `make handoff` | The hand-off views of the final layout (database, GDS, netlists, SPEF and SDC of each mode, LEF, timing models); `make handoff-commit` copies the LEF and the models into `views/` |
| `make checks` | The project's own checks and the bad inputs that each must fail on |
| `make signoff` | Every stage from a clean tree to GDS, the hand-off views, then the sign-off command and `make checks` side by side on that build, the command on the cores that the checks leave (at most `THREADS`) |
| `make probes` | Figures that no check judges on the final layout: clock tree slew by cell kind, the registers behind the clock margins, the ECO's global route overflow, the MAC halves' placement and the balance chains' idle power, under `build/probes` |
| `make picture`, `make clock-picture` | The pictures of the final layout in `runs/` |

`.ci/run` runs everything that CI runs, in about 7 minutes on the project's machine.
A stage reruns only when the content of its inputs changes, and `THREADS` pins the thread
count (4 by default).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | The RTL, one module per file |
| `tb/`, `model/` | The top-level testbench and its reference model |
| `formal/` | The formal proof of port B's word 3 hand-over (`make formal-word3`) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the make fragments |
| `scripts/`, `tests/` | The project's own checks, with the bad inputs that they must fail on |
| `signoff/` | Sign-off configuration, the specification's limits, the supply feed points and the pending list |
| `doc/` | Specification, interface, units, design review and integration notes |
| `views/` | The committed LEF abstract and timing models, which sign-off compares with the rebuilt ones |
| `runs/` | The table of runs and a record of each run that decided something |
