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

**Status: not signed off.** The current layout, of the RTL with four defects mended, passes
every check of the sign-off command but one: its die is 3,313,470 um2 against the
3,300,000 um2 that the specification fixes at RTL freeze, because the floorplan sized the die
from the grown netlist. `signoff run` on the build gave `SIGNOFF FAIL` with 29 passed and
`goals` failed on that figure alone, which now stands in `signoff/pending`.
`make checks` on the same build passed 25 of 27. `check-clocks` fails on insertion (see "Open
items"). `check-clocks-bad` failed because it took the verdict of the registers' row, which the
insertion miss sets, as that of their skew. It now reads their skew alone, and passed on the
same build.
The run is run record "Defect mends and a new layout". It is not one uninterrupted
`make signoff`: the stages ran by make in a clone of commit b88bd8e, and the ECO's last pass,
added after that run's sign-off found a hold miss at the MII inputs, ran by hand on its
closing pass's database with the flow of commit 3b012c4.

Release 1.1 (commit ba4de2e) is the last layout that was signed off, with *Gabbro-MRP
release 1.1* as its notes, and release 1.0 (commit 4570e20) was not signed off.

The RTL is frozen. An RTL change needs a reason from a report, a review finding or a failing
test, named in its commit.

## Targets and results

Every figure is from the current layout, run record "Defect mends and a new layout".

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, slow corner (1.08 V, 125 C), 5% OCV, both modes | slack at least 0 | +0.252 ns | slack check |
| Hold, slow and fast corners, both modes | slack at least 0 | +0.073 ns | slack check |
| Insertion delay, `clk_core` | 2.7 ns | latest register 2.983 ns in func and in shift at the slow corner, **missed** (pending) | `make check-clocks` |
| Insertion delay, divided clocks | 3.0 ns | 3.085 ns on `clk_rmii`, **missed** (pending), 2.970 ns on `clk_mii` at slow | `make check-clocks` |
| Skew within each domain | 0.6 ns | `clk_core` with its 12 SRAM clock pins 0.553 / 0.397 / 0.366 ns (slow / typical / fast) in func and in shift; divided and `pclk` at most 0.281 ns | `make check-clocks` |
| Skew at crossing flip-flops | 0.6 ns | at most 0.222 ns to `clk_rmii` and 0.193 ns to `clk_mii` in func, 0.297 ns in shift | `make check-clocks` |
| Clock pin slew at the typical corner | 150 ps | 92 ps at most, on every register clock pin in both modes | clocks check |
| Slew and capacitance | Liberty limits | met at every corner in both modes | electrical check |
| Antennas | none | none | antenna check |
| Aspect ratio | 1.4:1 | 2153.76 um by 1538.46 um (1.400) | `make floorplan` |
| Die area | 3,300,000 um2, fixed at RTL freeze | 3,313,470 um2, **missed** (pending) | goals check |
| Starting utilization | 54% | 53.9% | `make scan` |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5, nothing on TopMetal2 | routing check, `make check-topmetal2` |
| Static IR drop per rail | 3% | passed, fed at the chip's TopMetal2 crossings | IR check |
| Idle standard-cell power | 15% of full load | 14.8% (4.580 of 30.961 mW) | `make check-power` |
| Line rate, three ports at once, 64-byte frames | 100% | 100% | bench `test=workload` |
| Forwarding decision without contention | 10 cycles | 6 | bench `test=latency` |
| Flush of the dynamic entries | 1,040 cycles | 530 | bench `test=flush` |
| Cells, buffers and ties aside | about 31,000 | 31,400 at `QUEUE_DEPTH` 21 | size check |
| DRC and LVS with the kit's decks | clean | clean | DRC and LVS checks |
| Scan chains | 8, balanced | 8 of 844 or 845 cells, 25 lockup latches | `make stitch`, `make check-scan`, `make check-scan-final` |
| Coverage of lines and branches | 90% | 99.1% of lines, 98.4% of branches | coverage check |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, and 19 of 20 in control (default draw) | mutants check |

The sign-off command ran with `--record` on the hand-off of that layout, and
`runs/signoff.csv` holds its figures. The names in the Source column are checks of the
sign-off command or targets of `make checks`, both run on the same build. The paths between
each pair of synchronous clocks, with worst setup and hold at each corner in each mode, are in
`runs/clock_pairs.txt` (`make check-clock-pairs`). Insertion and skew are the project's own
measurements, because the command judges clock latency only at the port registers, and the
skew of `clk_core` counts its 12 SRAM clock pins.

## Open items

Two rows stand in `signoff/pending`:

- The die area, 3,313,470 um2 against 3,300,000 um2, as above. The floorplan needs the
  frozen outline, at about 54.6% starting utilization, and a new layout.
- `make check-clocks` fails on insertion at the slow corner: 2.983 ns on `clk_core` against
  2.7 ns and 3.085 ns on `clk_rmii` against 3.0 ns. The routed tree spread the `clk_core`
  branches over 0.88 ns, and the ECO's clock pass brought every gated branch up to the
  latest (a target of 2.672 ns for the core branches). Skew meets its limits.

These pass, or no check reads them:

- A client drops a third MRP frame that arrives for one egress port before the port frees a
  high-queue descriptor, as the interface specification's "Admission" states.
- Thin margins: idle power at 14.8% of full load against 15%, and hold of 0.056 ns from
  `mii_tx_clk` to `clk_mii` at the fast corner after the ECO's delay cells.
- Clock tree buffers on the upper `clk_core` trunk see slow edges: up to 0.734 ns at a buffer
  input at the typical corner (`make check-clocks`, tree slew rows), against 0.428 ns in
  release 1.1. Register clock pins see at most 92 ps.
- Mutant 94 of the control draw survives the bench. `make formal-word3` proves that the term
  can't matter (*Gabbro-MRP design review*, "Word 3 hand-over").
- `make probes` measured clock tree slew, the ECO's global route overflow and the MAC halves'
  placement on the layout of release 1.1 (*Gabbro-MRP release 1.1*, "Open items"), and was not
  run on the current layout.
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

`.ci/run` runs everything that CI runs, in about 10 minutes on the project's machine (18 minutes
beside a layout run).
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
