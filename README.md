# Gabbro-MRP

Gabbro-MRP is the three-port IEC 62439-2 (Media Redundancy Protocol) ring switch of a
PROFINET switch chip.
Two ring ports (RMII) and a host port (MII, on the PHY side towards the application CPU)
share a cut-through core with one frame buffer of four 1024x32 SRAMs, a four-way filtering
database of four 512x64 SRAMs and a hardware ring manager.
The block is implemented flat in IHP SG13G2 at 100 MHz, as one level named `gabbro_mrp`,
with a functional mode (`func`) and a scan shift mode (`shift`).

![Final layout, cells coloured by unit](runs/layout.png)

The picture shows the cells of the release 1.1 layout coloured by unit (`make picture`): the
database ways in the north corners with their compare logic in the channels, the frame
buffer banks in the south with the frame buffer logic around them, the queues and most of
the bridges' logic in the west and east strips, and the APB bridge, registers, statistics
and forward engine in the north centre. The placer put the transmit halves of port A's and
the host's MACs in the east strip, away from their pins.
`runs/clock_nets.png` shows the routed clock nets by layer (`make clock-picture`).

**Status: release 1.1, signed off at commit ba4de2e.** One uninterrupted `make signoff` from
a clean checkout of commit ba4de2e, with the specification's locked limits beside it, ends
with `SIGNOFF PASS` (30 passed, `lock` included; not applicable: frozen, levels, faults,
record), and `make checks` in the same run passed 23 of 23.
`signoff run signoff/gabbro_mrp.toml --release` on that build also gave `SIGNOFF PASS` (31
passed), with nothing held against the release. The release notes
are *Gabbro-MRP release 1.1*, and the run is run record "Release 1.1". `signoff/pending` is
empty.

Release 1.0 (commit 4570e20) was not signed off, and its notes are *Gabbro-MRP release 1.0*.

The RTL is frozen. From here on, an RTL change needs a reason from a report, a review
finding or a failing test, named in its commit.

## Targets and results

Every figure is from the release run of commit ba4de2e, on its final layout.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, slow corner (1.08 V, 125 C), 5% OCV, both modes | slack at least 0 | +0.249 ns | slack check |
| Hold, slow and fast corners, both modes | slack at least 0 | +0.052 ns | slack check |
| Insertion delay, `clk_core` | 2.7 ns | latest register 2.595 ns in func and in shift at the slow corner | `make check-clocks` |
| Insertion delay, divided clocks | 3.0 ns | 2.924 ns on `clk_rmii`, 2.808 ns on `clk_mii` at slow | `make check-clocks` |
| Skew within each domain | 0.6 ns | `clk_core` 0.546 / 0.339 / 0.260 ns (slow / typical / fast) in func, 0.546 ns in shift at slow; divided and `pclk` at most 0.286 ns | `make check-clocks` |
| Skew at crossing flip-flops | 0.6 ns | at most 0.299 ns to `clk_rmii` and 0.370 ns to `clk_mii` in func, 0.362 ns in shift | `make check-clocks` |
| Clock pin slew at the typical corner | 150 ps | 68 ps at most, on every register clock pin in both modes | clocks check, `make probe-clock-slew` |
| Slew and capacitance | Liberty limits | met at every corner in both modes | electrical check |
| Antennas | none | none | antenna check |
| Aspect ratio | 1.4:1 | 2148.48 um by 1534.68 um (1.400) | `make floorplan` |
| Starting utilization | 54% | 53.9% | `make scan` |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5, nothing on TopMetal2 | routing check, `make check-topmetal2` |
| Static IR drop per rail | 3% | passed, fed at the chip's TopMetal2 crossings | IR check |
| Idle standard-cell power | 15% of full load | 13.7% (4.062 of 29.707 mW) | `make check-power` |
| Line rate, three ports at once, 64-byte frames | 100% | 100% | bench `test=workload` |
| Forwarding decision without contention | 10 cycles | 6 | bench `test=latency` |
| Flush of the dynamic entries | 1,040 cycles | 530 | bench `test=flush` |
| Cells, buffers and ties aside | about 31,000 | 31,232 at `QUEUE_DEPTH` 21 | size check |
| DRC and LVS with the kit's decks | clean | clean | DRC and LVS checks |
| Scan chains | 8, balanced | 8 of 826 or 827 cells, 25 lockup latches | `make stitch`, `make check-scan`, `make check-scan-final` |
| Coverage of lines and branches | 90% | 98.5% of lines, 97.9% of branches | coverage check |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30, and 19 of 20 in control (default draw) | mutants check |

The release run is `make signoff THREADS=8 SIGNOFF_ARGS=--record` from a clean checkout of
commit ba4de2e, in 2 hours 8 minutes with nothing run by hand, and `runs/signoff.csv` holds
its figures. Its final
database has the same checksum as that of the run at commit 061bdd0. The names in the Source
column are checks of the sign-off command or targets of `make checks`, both run by
`make signoff`, and `make probes` was run on the same build. The paths between each pair of
synchronous clocks, with worst setup and hold at each corner in each mode, are in
`runs/clock_pairs.txt` (`make check-clock-pairs`). Insertion and skew are the project's own
measurements, because the command judges clock latency only at the port registers.

## Open items

Nothing fails, and nothing is pending. These pass, or no check reads them. `make probes`
measured them on the release build, and *Gabbro-MRP release 1.1*, "Open items", gives each
with its figure and cause:

- The inputs of 22 clock tree buffers see more than 150 ps at the typical corner (0.428 ns at
  most). The worst are on the two upper trunk nets of `clk_core`, whose pins span 1.7 and
  2.2 mm with no repeater.
- The ECO's incremental global route overflows on one Metal2 edge in the frame buffer
  channel, under the via stacks of a VDD strap, because the routing stage's layer adjustments
  stay in the database. The detailed route is reached only by giving the refused guides
  again. With the adjustments set to 0 the same route has no overflow.
- Thin margins: `clk_core` skew 0.546 ns against 0.6, `clk_rmii` insertion 2.924 ns against
  3.0, hold 0.047 ns from `mii_tx_clk` to `clk_mii` at the fast corner, and idle power at
  13.7% against 15%.
- The transmit halves of port A's and the host's MACs are placed 2,366 um and 1,763 um from
  their pins. Their pin wires switch about 20 uW at full load.
- Three clock tree leaf buffers drive no load.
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
| `make eco` | Clock tree, routing, final views and GDS, and the ECO stage |
| `make handoff` | The hand-off views of the final layout (database, GDS, netlists, SPEF and SDC of each mode, LEF, timing models); `make handoff-commit` copies the LEF and the models into `views/` |
| `make checks` | The project's own checks and the bad inputs that each must fail on |
| `make signoff` | Every stage from a clean tree to GDS, the hand-off views, then the sign-off command and `make checks` side by side on that build, the command on the cores that the checks leave (at most `THREADS`) |
| `make probes` | Figures that no check judges on the final layout: clock tree slew by cell kind, the registers behind the clock margins, the ECO's global route overflow, the MAC halves' placement and the balance chains' idle power, under `build/probes` |
| `make picture`, `make clock-picture` | The pictures of the final layout in `runs/` |

`.ci/run` runs everything that CI runs, in about 10 minutes on the project's machine.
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
