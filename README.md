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

**Status: passes the sign-off command, with one target missed.** `signoff run` on
the current layout gave `SIGNOFF PASS` with 30 checks passed, the limits of the locked copy
beside it, in run record "The frozen outline, capped clock balancing and the ring manager's
waiting frames" (run 40). The layout takes the outline that the specification fixed at RTL
freeze, and its RTL has the defects of the previous layout mended.
`make checks` on the same build passed 28 of 29 and failed `check-clocks` on `clk_rmii`
insertion, 3.015 ns against 3.0 ns, which `signoff/pending` lists (see "Open items").
The run is not one uninterrupted `make signoff`: `make signoff` from a clean clone of commit
7de26a7 (run 39) built every stage, and its ECO, views and sign-off were then redone on that
build with the flow of commit df96e03 (`make eco`, `make handoff`, `make handoff-commit`, then
the sign-off command and `make checks` side by side as `make signoff` runs them). The stages
up to the final stage had the same inputs in both.

Release 1.1 (commit ba4de2e) is the last release, with *Gabbro-MRP release 1.1* as its
notes. The current layout was not run with `--release`.

The RTL is frozen. An RTL change needs a reason from a report, a review finding or a failing
test, named in its commit.

## Targets and results

Every figure is from the current layout, run 40 of run record "The frozen outline, capped
clock balancing and the ring manager's waiting frames".

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, slow corner (1.08 V, 125 C), 5% OCV, both modes | slack at least 0 | +0.214 ns | slack check |
| Hold, slow and fast corners, both modes | slack at least 0 | +0.107 ns | slack check |
| Insertion delay, `clk_core` | 2.7 ns | latest register 2.612 ns in func and 2.661 ns in shift at the slow corner | `make check-clocks` |
| Insertion delay, divided clocks | 3.0 ns | 3.015 ns on `clk_rmii`, **missed** (pending), 2.572 ns on `clk_mii` at slow | `make check-clocks` |
| Skew within each domain | 0.6 ns | `clk_core` with its 12 SRAM clock pins 0.566 / 0.329 / 0.227 ns (slow / typical / fast) in func and 0.574 / 0.352 / 0.240 ns in shift; divided and `pclk` at most 0.377 ns | `make check-clocks` |
| Skew at crossing flip-flops | 0.6 ns | at most 0.353 ns to `clk_rmii` and 0.138 ns to `clk_mii` in func, 0.301 ns in shift | `make check-clocks` |
| Clock pin slew at the typical corner | 150 ps | 67 ps at most, on every register clock pin in both modes | clocks check |
| Slew and capacitance | Liberty limits | met at every corner in both modes | electrical check |
| Antennas | none | none | antenna check |
| Aspect ratio | 1.4:1 | 2148.48 um by 1534.68 um (1.400) | `make floorplan` |
| Die area | 3,300,000 um2, fixed at RTL freeze | 3,297,229 um2 | goals check |
| Starting utilization | 54% | 54.4% in the fixed outline | `make scan` |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5, nothing on TopMetal2 | routing check, `make check-topmetal2` |
| Static IR drop per rail | 3% | passed, fed at the chip's TopMetal2 crossings | IR check |
| Idle standard-cell power | 15% of full load | 14.9% (4.393 of 29.408 mW) | `make check-power` |
| Line rate, three ports at once, 64-byte frames | 100% | 100% | bench `test=workload` |
| Forwarding decision without contention | 10 cycles | 6 | bench `test=latency` |
| Flush of the dynamic entries | 1,040 cycles | 530 | bench `test=flush` |
| Cells, buffers and ties aside | about 31,000 | 31,225 at `QUEUE_DEPTH` 21 | size check |
| DRC and LVS with the kit's decks | clean | clean | DRC and LVS checks |
| Scan chains | 8, balanced | 8 of 844 or 845 cells, 25 lockup latches | `make stitch`, `make check-scan`, `make check-scan-final` |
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

One row stands in `signoff/pending`:

- `make check-clocks` fails on `clk_rmii` insertion at the slow corner, 3.015 ns against
  3.0 ns. The latest sinks are the four RMII receive registers of port A, ungated `clk_rmii`
  sinks at the die's west edge, which their tree net reaches over about 1 mm of wire (port
  B's, at the east edge, are at 2.958 ns). Taking out their delay buffers broke the 150 ps
  clock pin slew limit of the sign-off command (run 39), whose insertion was not measured.
  The cause lies
  in the tree stage's structure for those edge registers, which this layout does not change.

These pass, or no check reads them:

- Thin margins: idle power at 14.9% of full load against 15%, and `clk_core` skew with its
  SRAM clock pins at 0.574 ns in shift at the slow corner against 0.6 ns.
- A client drops a third MRP frame that arrives for one egress port before the port frees a
  high-queue descriptor, and a ring port that waits for a descriptor keeps the topology change
  frames of up to three ring changes and one test frame for the rounds meanwhile, as the
  interface specification's "Admission" states.
- When `CTRL.ROLE` changes from client to manager while a client MRP frame for a ring port is
  being admitted, the manager's first frame for that port can wait in the frame buffer for a
  descriptor and hold the other port's frame behind it for up to one frame time of that port.
  This was found by reading the RTL and was not simulated.
- With `CTRL.PORT_EN` clear on both ring ports, the manager's sequence number does not
  advance over the rounds that send nothing.
- Mutant 94 of the control draw survives the bench. `make formal-word3` proves that the term
  can't matter (*Gabbro-MRP design review*, "Word 3 hand-over").
- `make probes` on the current layout (`runs/probes_run_40.txt`): clock tree buffers on the
  upper trunks see up to 0.411 ns at their inputs at the slow corner, the ECO's incremental
  global route has no overflow, and the 365 balance buffers of the ungated branches draw
  1.66 mW of the idle clock power. The latest `clk_rmii` registers are port A's four receive
  registers at 3.015 ns, and port B's are at 2.958 ns.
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
