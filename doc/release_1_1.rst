Gabbro-MRP release 1.1
======================

Release 1.1 is commit ba4de2e, and it is the first signed-off hand-off of Gabbro-MRP to chip
integration.
One uninterrupted ``make signoff`` from a clean checkout of that commit, with the locked
limits beside it, gave ``SIGNOFF PASS`` with ``lock`` passing, and the project's own checks
passed on the same build.
The release bars of the sign-off command (``--release``) passed on that build too.
The figures are in the table below and in run record "Release 1.1".

Contents
--------

The contents are those of release 1.0 (*Gabbro-MRP release 1.0*), rebuilt by the flow of
this commit.

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - RTL, frozen since release 1.0, with ``QUEUE_DEPTH`` 21
     - ``rtl/``
   * - Self-checking testbench and reference model, 16 runs
     - ``tb/``, ``model/``, ``design.json``
   * - Formal proofs of the database timing, the decision latency and port B's word 3
       hand-over
     - ``formal/``, ``make formal-word3``
   * - Constraints of the ``func`` and ``shift`` modes
     - ``constraints/``
   * - Flow from synthesis to GDS, with the ECO stage
     - ``flow/``, ``make signoff``
   * - Hand-off views: database, GDS, netlists, SPEF and SDC of each mode, LEF abstract and a
       timing model at each corner
     - ``make handoff``; the LEF and the three models are committed in ``views/``
   * - Sign-off configuration, the specification's limits and the empty pending list
     - ``signoff/``
   * - The project's own checks, with the bad inputs that each must fail on
     - ``make checks``
   * - Plan, interface, units, design review and integration notes
     - ``doc/``
   * - Run table and run records
     - ``runs/``

Changes since release 1.0
-------------------------

The RTL, the top-level testbench and the constraints are unchanged.
The clock tree and the ECO stage changed, and with them the layout.

- Leaf buffers of the clock tree are moved to their registers where the input wire stays
  short, registers far from their leaf go to a nearer leaf of the same gate, and small
  gates are split at the widest gap between their registers (run record "Leaf buffers moved
  to their registers").
- A gated branch is split where its registers lie on both sides of an SRAM, since no
  vertical wire crosses a macro, and a MAC gate is split where its registers part by more
  than 400 um (run record "Gated branches split at the SRAMs").
- The delay chains that balance the gated branches sit behind their gates, where they stop
  with the gate, which brought idle power from 16.3% to 13.7% of full load (run record "Delay
  chains behind the gates").
- Each ECO pass extracts its starting database in a session of its own, its clock pass starts
  the incremental global route ahead of its edits, every pass stops where a net of two or more
  pins has no wire, and guides that the detailed router refuses as congested are given again
  without the congestion mark.
- ``make check-power`` bounds each simulation by its own work instead of a fixed 900 s, and
  its logs show how far each run got. ``make signoff`` gives the sign-off command the cores
  that the checks leave, and logs the load average while both run (run record "Release 1.1").

After the release commit, commit c8617bb adds ``make probes``, which measures what no check
judges on the final layout: the slew at every input of the clock tree, the registers and
path behind the thinnest clock margins, the overflow of the ECO's incremental global route,
the placement, wire and power of the MAC halves, and the idle power of the balance chains.
It changes no stage of the flow, and it was run on the build of the release run.

Verdict
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean checkout of ba4de2e,
       with the locked limits beside it
     - ``SIGNOFF PASS``, 30 passed, ``lock`` included; not applicable: frozen, levels,
       faults, and record, which was written. 01:59 to 03:54, nothing run by hand
   * - ``make checks``, in the same run
     - 23 of 23, ending at 04:07; the highest one-minute load average was 10.13 on 15 cores
   * - ``signoff run signoff/gabbro_mrp.toml --release`` on the same build
     - ``SIGNOFF PASS``, 31 passed, ``lock`` and ``record`` included; not applicable: frozen,
       levels, faults. Nothing is held against the release. 03:57 to 04:30, at 6 cores

The DRC check of the release bars notes that the kit's extra rules were not run, because
the command leaves them out of a release of over 10,000 cells. The same check in the release
run did run them, and passed. Neither run checked density.

Figures
-------

The figures of release 1.1 are from its release run, and those of release 1.0 from
*Gabbro-MRP release 1.0*.
Insertion, skew, crossings and idle power are the project's own measurements
(``make check-clocks``, ``make check-power``), since the sign-off command judges clock
latency only at the port registers.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.1
     - Release 1.0
   * - Setup, slow corner, 5% OCV, both modes
     - 0
     - +0.249 ns
     - +0.147 ns
   * - Hold, slow and fast corners, both modes
     - 0
     - +0.052 ns
     - +0.036 ns
   * - Insertion delay, ``clk_core``, slow corner
     - 2.7 ns
     - 2.595 ns in func and in shift
     - 2.981 ns (func), 3.040 ns (shift), missed
   * - Insertion delay, ``clk_rmii`` and ``clk_mii``, slow corner
     - 3.0 ns
     - 2.924 and 2.808 ns
     - 3.010 ns on ``clk_mii``, missed
   * - Skew, ``clk_core``, slow / typical / fast
     - 0.6 ns
     - 0.546 / 0.339 / 0.260 ns
     - 0.438 / 0.400 / 0.405 ns
   * - Skew at crossing flip-flops
     - 0.6 ns
     - 0.370 ns at most
     - 0.328 ns at most
   * - Clock pin slew, typical corner
     - 150 ps
     - 68 ps at most
     - 393 ps on 57 pins, open
   * - Idle standard-cell power
     - 15% of full load
     - 13.7% (4.062 of 29.707 mW)
     - 14.9% (4.782 of 32.064 mW)
   * - Power at full load, sign-off's workload
     - none
     - 29.29 mW
     - 31.6 mW
   * - Cell area
     - none
     - 871,863 um2
     - 886,387 um2
   * - Timing model against the block, largest port difference (slow / typical / fast)
     - 50 ps
     - 18 / 11 / 8 ps
     - 17 / 13 / 8 ps

Slew and capacitance, antennas, DRC, LVS, equivalence, IR drop, the bench on the RTL and both
netlists, coverage (98.5% of lines, 97.9% of branches) and mutants (30 of 30, and 19 of 20 in
control) pass as in release 1.0.

Open items
----------

Nothing is open in ``signoff/pending``, and every target of the specification is met.
The items below pass sign-off, or no check reads them, and are listed for integration.
Each was measured on the release layout by ``make probes`` (``flow/probes.mk``), unless
another source is named.

Clock tree inputs that no check judges
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command and ``make check-clocks`` judge the slew at register clock pins, and the
SDC sets no clock-path slew limit.
``make probe-clock-slew`` reads the slew at every input of the clock tree in each mode at each
corner (``scripts/clock_tree_slew.tcl``).
Both modes give the same worst figures, and the table gives the worst slew in ns with the
number of pins over 150 ps.

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Slow
     - Typical
     - Fast
   * - Register clock pins
     - 6,635
     - 0.094
     - 0.068
     - 0.053
   * - SRAM clock pins
     - 12
     - 0.052
     - 0.033
     - 0.023
   * - Clock gate clock pins
     - 59
     - 0.148
     - 0.096
     - 0.068
   * - Multiplexer inputs
     - 4 (3 in ``shift``)
     - 0.053
     - 0.032
     - 0.021
   * - Buffer and inverter inputs
     - 2,709
     - 0.528 (56 over)
     - 0.428 (22 over)
     - 0.361 (14 over)
   * - Antenna diodes on clock nets
     - 6
     - 0.246 (3 over)
     - 0.195 (3 over)
     - 0.160 (2 over)

At the typical corner 25 pins are over 150 ps in each mode, all of them buffer inputs or
diodes.
The worst are on the two upper trunk nets of ``clk_core``.
``clknet_1_0_0_clk_core`` is driven by one ``sg13g2_buf_16`` and reaches 8 loads over a pin box
of 2,224 um, and ``clknet_1_1_0_clk_core`` 7 loads over 1,687 um, with no repeater on either.
The inputs of the leaf buffers ``clkbuf_leaf_*_clk_core`` on them see 0.198 to 0.412 ns at
typical, and the tap ``clock_tap_u_clocks_u_gate_fbuf_u_cell`` 0.428 ns.
The next are the tap of ``rmii_b_ref_clk`` (0.210 ns, 1,581 um) and the delay chains on
``clknet_1_0_0_net103_regs`` (0.155 ns, 1,431 um).
Every clock gate pin is at most 0.148 ns at the slow corner, so the gate pins that sat on a
900 um trunk in release 1.0 are gone.
The slow edges cost insertion delay and add to its spread under OCV, and a repeater on each
of the two trunk nets is the remedy.

The ECO's global route between the frame buffer banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO's shift pass ends its incremental global route with GRT-0115 and no congestion
report, and its detailed route starts only once the refused guides are given again without
the congestion mark.
``make probe-eco-congestion`` (``scripts/eco_congestion.tcl``) runs that pass again on the
release layout up to its incremental global route, with the router's overflow printed per
layer, and stops there.
It gives one overflow, on one edge.

.. list-table::
   :header-rows: 1

   * - Layer
     - Edge
     - Gcell box (um)
     - What takes its tracks
   * - Metal2
     - vertical, gcell 198, 64
     - 1425.60 460.80 to 1432.80 468.00, in the frame buffer channel between banks 1 and 3
     - the via stacks of a VDD TopMetal1 strap (x 1424.6 to 1430.6) down to the Metal1
       rails, 5.53 um wide on Metal2 every 7.56 um, cover about 10 of the gcell's 15 Metal2
       tracks; the routing stage's adjustment of 0.65 on Metal2 takes most of the rest; no
       blockage or obstruction; 4 cells (a capture register, a mux, an AOI and a buffer)

The routing stage sets its layer adjustments with ``set_global_routing_layer_adjustment``,
which stores them on the technology layers, so the ECO session reads them back from the
database.
There they apply on top of the wires of the nets that are not rerouted, which already take
their tracks, and the edge under the strap ends with no capacity.
OpenROAD's global router writes its congestion report only for edges that overflow with all
layers summed (read in its source, not tried), so an overflow on one layer gives the
warning alone.
The next ECO on this layout should clear the adjustments before its incremental route, and
stop on the overflow that the router prints rather than on the report file.
With the adjustments set to 0 ahead of the incremental route (``make probe-eco-congestion
ECO_CLEAR_ADJUSTMENTS=1``), the same route on the release layout ends with no overflow.
That was judged at global route only, and the flow's ECO stage is unchanged.

Thin margins
~~~~~~~~~~~~

These pass, with the margin left and the registers or path that set it
(``make probe-clock-margins``, ``make probe-clock-power``, ``scripts/clock_margins.tcl`` and
``scripts/clock_power_split.tcl``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Cause
   * - ``clk_core`` skew 0.546 ns at the slow corner, in both modes
     - 0.6 ns
     - the earliest registers are the port B and host high queues behind their gates
       (``u_queue_b.u_high.entry[9]``, 2.050 ns), the latest the reset synchronizers and
       ``ce_mii`` on the ungated branch (``u_resets.core_sync_n``, 2.595 ns); the gated
       branches are balanced in steps of 0.12 ns
   * - ``clk_rmii`` insertion 2.924 ns at the slow corner
     - 3.0 ns
     - the ungated RMII sampling registers of port A at the west edge
       (``u_mac_a.u_receive.in_data[0]``), the farthest from the clock multiplexer in the
       north centre
   * - Hold 0.047 ns from ``mii_tx_clk`` to ``clk_mii`` at the fast corner
     - 0
     - ``mii_txd[1]`` reaches ``u_mac_h.u_receive.in_data[1]`` through one ``sg13g2_buf_1``
       (0.041 ns); the input is launched on the forwarded clock's latency (1.026 ns) and
       captured at 1.196 ns, so the margin is the difference of the two latencies less the
       hold time and uncertainty; an input delay cell would widen it
   * - Idle power 13.7% of full load (4.062 of 29.707 mW)
     - 15%
     - 3.485 mW of idle power is the clock network, and 1.516 mW of it the 336 balance
       buffers at the heads of the ungated branches, which toggle in every cycle

The MAC transmit halves
~~~~~~~~~~~~~~~~~~~~~~~

``make probe-mac-placement`` (``scripts/mac_placement.tcl``) finds the registers behind each
MAC gate, the logic that serves only them, and the port pins that they drive or sample, and
sums the power of those cells with the activity of ``make check-power`` at the typical corner.
The distance is from the half's centroid to its pins, and the pin wire is the routed wire
between the half and its pins.

.. list-table::
   :header-rows: 1

   * - Half
     - Registers
     - Centroid (um)
     - Distance (um)
     - Pin wire (um)
     - Cells, full load (uW)
     - Clock, full load (uW)
     - Pin wire switching, full load (uW)
   * - Port A transmit
     - 85
     - 1921, 322
     - 2,366
     - 7,041
     - 291.1
     - 206.1
     - 10.7
   * - Port B transmit
     - 84
     - 2087, 324
     - 503
     - 1,287
     - 276.2
     - 205.4
     - 1.5
   * - Host transmit
     - 87
     - 1875, 626
     - 1,763
     - 10,462
     - 165.6
     - 108.2
     - 9.7

Port A's and the host's transmit halves are placed in the east strip beside port B's, and
their pin wires switch about 20 uW at full load, 0.07% of the standard-cell power, and
nothing measurable at idle.
Each half sits beside the bridge registers that feed it (``mac_tx_word``), and those are
driven from the frame buffer's capture registers, 88 of whose 128 lie in the east third of
the die.
Placement has followed those connections and not the few pin nets.
The outputs still meet their 9 ns and 16 ns budgets. A placement region per half is the next
attempt to bring them to their pins, and it was not tried.

Cells that serve nothing
~~~~~~~~~~~~~~~~~~~~~~~~

Three ``sg13g2_buf_16`` leaf buffers of the clock tree drive no load:
``clkbuf_5_11__f_u_clocks.u_gate_mac_rx_b.gclk`` and ``clkbuf_5_13__f_u_clocks.u_gate_mac_rx_b.gclk``
behind port B's MAC receive gate, and ``clkbuf_5_16__f_u_clocks.u_gate_port_rx_h.gclk_2``
behind a clone of the host bridge's receive gate.
The leaf moves of the clock tree stage took all their registers to other leaves.
They switch while their gate is open and can be removed by an ECO.
The tree also holds 579 ``clkload`` inverters without output, which the tree builder adds to
balance its loads.
These were found with a short odb query on the layout of the run at 061bdd0, which has the
same checksum as the release layout. The query is not in ``make probes``.

Density
~~~~~~~

The block has no metal or active fill, and the sign-off configuration does not ask for the
kit's density rules, so density was checked in neither run. The chip's fill is expected to
cover it.

Bench mutant
~~~~~~~~~~~~

Mutant 94 of the default draw (``rtl/port_bridge.sv``, the term ``ce && mac_rx_valid`` of port
B's word 3 hand-over stuck at 0) survives every bench run, so the control set is caught at 19
of 20.
``make formal-word3`` proves that the term can't matter, as *Gabbro-MRP design review*, "Word
3 hand-over of port B", describes.
