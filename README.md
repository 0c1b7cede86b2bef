# Gabbro-MRP

Gabbro-MRP is the three-port IEC 62439-2 (Media Redundancy Protocol) ring switch of a
PROFINET switch chip.
Two ring ports (RMII) and a host port (MII, on the PHY side towards the application CPU)
share a cut-through core with one frame buffer of four 1024x32 SRAMs, a four-way filtering
database of four 512x64 SRAMs and a hardware ring manager.
The block is implemented flat in IHP SG13G2 at 100 MHz, as one level named `gabbro_mrp`,
with a functional mode (`func`) and a scan shift mode (`shift`).

![Final layout, cells coloured by unit](runs/layout.png)

The picture shows the cells of the layout of the run at 061bdd0 coloured by unit
(`make picture`): the database ways in the north corners with their compare logic in the
channels, the frame buffer banks in the south with the frame buffer logic around them,
the queues and most of the bridges' logic in the west and east strips, and the APB
bridge, registers, statistics and forward engine in the north centre. The placer put the
transmit halves of port A's and the host's MACs in the east strip, away from their pins.
`runs/clock_nets.png` shows the routed clock nets by layer (`make clock-picture`).

**Status: signed off at commit 061bdd0.** One uninterrupted `make signoff` from a clean
checkout of commit 061bdd0 (run record "Delay chains behind the gates") ends with
`SIGNOFF PASS` (29 passed; not applicable: lock, frozen, levels, faults, record), and
`make checks` on the same build passed 22 of 22. It passes setup and hold in both modes at
every corner, clock pin slew, slew and capacitance, antennas, DRC, LVS, equivalence, IR
drop, power, the comparison of the committed views and every function check, gate-level
simulation included; every clock target of `make check-clocks` and the idle power limit are
met. `signoff/pending` is empty.

Release 1.0 (commit 4570e20, run record "Release run at the final flow") ended with
`SIGNOFF OPEN` on the clock targets; what it contains is in *Gabbro-MRP release 1.0*. Since
then the clock tree splits the gated branches where their registers lie on both sides of an
SRAM (run record "Gated branches split at the SRAMs"), and puts the delay chains that
balance the gated branches behind their gates, where they stop with the gate (run record
"Delay chains behind the gates").

The RTL is frozen. From here on, an RTL change needs a reason from a report, a review
finding or a failing test, named in its commit.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, slow corner (1.08 V, 125 C), 5% OCV, both modes | slack at least 0 | +0.147 ns (release 1.0); +0.249 ns (061bdd0) | release run; run at 061bdd0 |
| Hold, slow and fast corners, both modes | slack at least 0 | +0.036 ns (release 1.0); +0.052 ns (061bdd0) | release run; run at 061bdd0 |
| Insertion delay, `clk_core` | 2.7 ns | latest register 2.595 ns in func and in shift at the slow corner (061bdd0); release 1.0 missed it at 2.981 ns (func) and 3.040 ns (shift) | `make check-clocks`, run at 061bdd0; release layout |
| Insertion delay, divided clocks | 3.0 ns | 2.924 ns on `clk_rmii`, 2.808 ns on `clk_mii` at slow (061bdd0); release 1.0 missed `clk_mii` at 3.010 ns | `make check-clocks`, run at 061bdd0; release layout |
| Skew within each domain | 0.6 ns | `clk_core` 0.546 / 0.339 / 0.260 ns (slow / typical / fast) in func, 0.546 ns in shift at slow; divided and `pclk` at most 0.286 ns (061bdd0) | `make check-clocks`, run at 061bdd0 |
| Skew at crossing flip-flops | 0.6 ns | at most 0.299 ns to `clk_rmii` and 0.370 ns to `clk_mii` in func, 0.362 ns in shift (061bdd0) | `make check-clocks`, run at 061bdd0 |
| Clock pin slew at the typical corner | 150 ps | met on every pin in both modes (061bdd0); release 1.0 missed it on 57 of 6,635 pins (393 ps) | run at 061bdd0 (clocks check); release run |
| Slew and capacitance | Liberty limits | met at every corner in both modes | release run and run at 061bdd0 (electrical check) |
| Antennas | none | none | release run and run at 061bdd0 |
| Aspect ratio | 1.4:1 | 2148.48 um by 1534.68 um (1.400) | `make floorplan` |
| Starting utilization | 54% | 53.9% | `make scan` |
| Signal layers | Metal1 to Metal5 | Metal2 to Metal5, nothing on TopMetal2 | release run, `make check-topmetal2` |
| Static IR drop per rail | 3% | passed, fed at the chip's TopMetal2 crossings | release run and run at 061bdd0 |
| Idle standard-cell power | 15% of full load | 13.7% (4.062 of 29.707 mW) at 061bdd0; 14.9% in release 1.0 | `make check-power`, run at 061bdd0; release layout |
| Line rate, three ports at once, 64-byte frames | 100% | 100% | bench `test=workload` |
| Forwarding decision without contention | 10 cycles | 6 | bench `test=latency` |
| Flush of the dynamic entries | 1,040 cycles | 530 | bench `test=flush` |
| Cells, buffers and ties aside | about 31,000 | 31,232 at `QUEUE_DEPTH` 21 | release run (size check) |
| DRC and LVS with the kit's decks | clean | clean | release run and run at 061bdd0 |
| Scan chains | 8, balanced | 8 of 826 or 827 cells, 25 lockup latches | `make stitch`, `make check-scan` |
| Coverage of lines and branches | 90% | 98.5% of lines, 97.9% of branches | bench, coverage check |
| Mutants | 85% of 30, 70% of 20 in control | 30 of 30 and 19 of 20 (default draw); 26 of 30 and 17 of 20 (`--seed 2`) | mutants check |

The run at 061bdd0 is `make signoff THREADS=8 SIGNOFF_ARGS=--record` from a clean checkout
of that commit. It ran from synthesis to the verdict in 1 hour 45 minutes with nothing run
by hand, and `runs/signoff.csv` holds its figures. The release run is the same command from
a clean checkout of commit 4570e20, in 3 hours 15 minutes (run record "Release run at the
final flow"). The figures marked "run at 061bdd0" and "release layout" come from the
project's own checks, run by `make signoff` on that layout.
The paths between each pair of synchronous
clocks, with worst setup and hold at each corner in each mode, are in
`runs/clock_pairs.txt` (`make check-clock-pairs`). Insertion and skew are the project's own measurements,
because the command judges clock latency only at the port registers.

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
| `make signoff` | Every stage from a clean tree to GDS, the hand-off views, then the sign-off command and `make checks` side by side on that build |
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
