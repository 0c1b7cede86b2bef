Delay chains behind the gates
=============================

Idle standard-cell power was 16.3% of full load in the run at the split tree (run record "Run
at the split tree"), against 15%. This record finds where the idle clock power goes, moves
the delay chains of the gated branches behind their gates, and records the whole run of
commit 852ae5d that stopped in the ECO stage.

Where the idle clock power went
-------------------------------

``scripts/clock_power_split.tcl`` reads the same layout, extracted wires and idle activity as
the power check and sums the power of the balance buffers (``clock_branch_*``) by where they
sit. On the run at the split tree (commit 9cb26e6, ``final.odb``, ``11_eco_nominal.spef``,
the idle window of ``check-power``):

.. code-block:: text

   chains ahead      220 buffers   0.9899 mW
   chains behind       0 buffers   0.0000 mW
   chains ungated    336 buffers   1.5109 mW

Of the 4.929 mW idle, 0.99 mW went to the 220 ``sg13g2_buf_4`` ahead of the root gates: 119
from the tree stage and 101 from the ECO's clock pass. Ahead of a gate a chain toggles every
cycle, whether the gate is open or not. The 336 buffers at the heads of the ungated branches'
leaf nets toggle with their registers, which are clocked every cycle anyway.

The change
----------

The chains are still built ahead of the gates while the branches are balanced, because the
balance then matches the tree of the earlier runs. After the tree stage's timing repair,
``move_chains_behind_gates`` (``flow/backend.tcl``) rewires each chain in place: the gate
takes the chain's input net, drives the chain's head, and the chain's last buffer drives the
branch. No cell moves. The gate then takes its clock earlier by the chain's delay, so its
enable loses that much setup slack, and a chain goes behind only where the enable keeps
0.5 ns beyond that delay. The timing repair runs once more after the move. The ECO's clock
pass adds or removes buffers on the side of the gate where the chain is.

Three versions were judged at the ECO's clock pass, each from the same stitched database, at
8 threads, with ``make check-clocks`` and the clock pin slew at the typical corner on the
extracted clock pass:

.. list-table::
   :header-rows: 1

   * - Version
     - Chains behind at the tree stage
     - Clock pins over 150 ps, typical
     - Judgement
   * - Decided while balancing, before the tree stage's repair
     - 44 buffers behind, 84 ahead
     - not measured
     - stopped at the tree stage: before repair (WNS -5.318 ns) most enables showed too
       little slack
   * - Enable slack only, read after repair, no second repair
     - 48 of 48
     - not measured
     - stopped at the tree stage: WNS -0.056 ns, from ``scan_en`` to a gate's scan enable
   * - Enable and scan enable slack both read
     - 24 of 48
     - not measured
     - stopped at the tree stage: the scan enable paths, which the flow times with
       ``scan_en`` free although both sign-off modes hold it constant, kept half the chains
       ahead
   * - Enable slack only, whole chain moved
     - 48 of 48
     - 1: ``u_clocks.u_gate_mac_rx_h.u_cell/CLK`` 217 ps, on a 931 um wire from its driver
     - every target of ``check-clocks`` met; not kept
   * - As above, first buffer kept ahead where its input wire is over 400 um
     - 47, and 4 first buffers ahead
     - 1: ``u_clocks.u_gate_fwd.u_cell_1/CLK`` 222 ps, on a 304 um wire with 5 loads
     - every target met (``clk_core`` skew 0.565 ns, ``clk_rmii`` 2.986 ns at slow); not
       kept
   * - As above, over 150 um
     - 42, and 23 first buffers ahead
     - none, in both modes
     - every target met: ``clk_core`` skew 0.545 / 0.339 / 0.260 ns (slow / typical / fast),
       latest registers 2.591 ns (``clk_core``), 2.930 ns (``clk_rmii``) and 2.812 ns
       (``clk_mii``) at slow; kept

Ahead of the gate, the chain's first buffer took the slew of the long wire at its input,
which no check reads, and the gate's clock pin saw the short wire from the chain's last
buffer. Behind the gate, the gate's own clock pin takes that long wire.

The run at commit 852ae5d
-------------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from a clean checkout of commit 852ae5d
(the flow of the run at the split tree with the clock pass's fix for its two unrouted nets)
started at 15:50 and stopped at 16:52 in the ECO's shift pass, in both its tries:

.. code-block:: text

   ECO: 126 cells added, 2852 nets to reroute
   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   [INFO DRT-0199]   Number of violations = 0.
   Antenna round 0: 13 nets break the rule
   [ERROR DRT-0352] Input route guides are congested.

The incremental global route ended congested but wrote no congestion report, so the pass did
not route the whole design again, as it does when the report is there. The detailed route of
the pass's nets still finished with no violation, and the router refused the guides only in
the first antenna round, after the diodes went in. Its clock pass had routed all its new
nets, and the check for nets without wires passed there.

The detailed route now answers DRT-0352 with one global route of the whole design and then
routes again. Run by hand from that run's ``11_eco_clock.odb`` with the shift pass at
8 threads, that global route left one overflow, and the pass stopped with its report:

.. code-block:: text

   violation type: Horizontal congestion
           srcs: net:u_fbuf.u_bank0.rd_en
           comment: capacity:0 usage:1 overflow:1
           bbox = (813.6000, 446.4000) - (820.8000, 453.6000) on Layer -

So a whole global route does not route that database either, and it was not taken further.

The flow with the chains behind the gates met the same stop in its shift pass (154 cells
added, GRT-0115, then DRT-0352 in the first antenna round, 7 nets), and a whole global route
there left one overflow as well, on ``u_queue_a.reserve_low``, again on an edge without
capacity in the band between the frame buffer banks. Both overflows lie in that band, where
the ECO's new cells sit between the banks' pins. The detailed route now gives the marked
guides back to the router as the same boxes without the mark, since the pass's own detailed
route had just taken the same incremental global route's guides with no violation left. In
that shift pass:

.. code-block:: text

   [ERROR DRT-0352] Input route guides are congested.
   Detailed route refused congested guides (DRT-0352): 155 guides given again without the mark
   [INFO DRT-0199]   Number of violations = 416.
   [INFO DRT-0199]   Number of violations = 32.
   [INFO DRT-0199]   Number of violations = 23.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   Antennas after the repair rounds: 0 nets

The router's own count and the sign-off DRC judge what it made of those guides. Why the
incremental global route ends congested in that band, where the routing stage's whole global
route had no overflow, was not found.

The build of the views
----------------------

The committed LEF and timing models come from ``make handoff`` on a build of commit 8198741
with the detailed route of commit b2f8119, at 8 threads, from the stitched database of the run
at commit 852ae5d (the stages up to it are unchanged). Its tree stage put 42 chains behind
their gates and kept 23 first buffers ahead for a long input wire; its clock pass added 109
buffers, and all four ECO passes routed at the first try, the shift pass through the DRT-0352
handling above. The ECO's reports give setup +0.156 ns and hold +0.197 ns at slow and
+0.047 ns at fast in func. On that build:

.. code-block:: text

   idle / full load, standard cells: 13.7% (limit 15%)
   clock network share of standard-cell power: idle 85.8%, full load 59.2%
   check-power: PASS, idle at 13.7% of full load, clock network 85.8% of idle and 59.2% of full load

   chains ahead       28 buffers   0.1101 mW
   chains behind     200 buffers   0.0025 mW
   chains ungated    336 buffers   1.5162 mW

Idle standard-cell power fell from 4.929 to 4.062 mW, and the clock network's idle share from
4.359 to 3.485 mW; full load is 29.707 mW. The 200 buffers behind the gates draw 2.5 uW idle.
The 336 buffers at the heads of the ungated branches are now the largest single part of the
idle clock power, at 1.52 mW.

``signoff run signoff/gabbro_mrp.toml -j 4`` on that build, with these views and the pending
list of commit 061bdd0 in place (a run of the sign-off command alone, not ``make signoff``):

.. code-block:: text

   FAIL  record       21 of 22 items passed, 0 s
           fail excepted_endpoints: 13932, recorded as 13942 (within 0.02)
   SIGNOFF FAIL gabbro_mrp (not signed off): 29 passed; failed: record; not applicable: lock,
   frozen, levels, faults

``record`` compares the run's figures with ``runs/signoff.csv``, which holds the run at the
split tree; the count of endpoints under timing exceptions moved from 13,942 to 13,932. Every
other check passed, ``rebuilt``, ``routing``, ``lvs``, ``parasitics`` and ``clocks`` included.
Its figures: setup +0.249 ns, hold +0.052 ns, power 29.294 mW at the workload, cell area
871,860 um2, wire length 3,496,500 um.

The whole run at commit 061bdd0
-------------------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran once, uninterrupted, from a clean checkout
of commit 061bdd0, which holds the views above and an empty list of open items apart from
the power check's row. It started at 20:03 and ended at 21:48, with nothing run by hand. Its
ECO database, ``11_eco.odb``, has the same checksum as the build's, and its hand-off views
equal the committed ones, file for file.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  clocks       19 of 19 items passed
   PASS  gatesim      24 of 24 items passed
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gabbro_mrp: 29 passed; not applicable: lock, frozen, levels, faults, record

``lock`` is not applicable because a clean checkout has no locked copy beside it to compare
with. ``make checks`` on the same build passed 22 of 22:

.. code-block:: text

   check-power: PASS, idle at 13.7% of full load, clock network 85.8% of idle and 59.2% of full load
   func  slow clk_core registers             5890   2.050   2.595   0.546  insertion 2.700, skew 0.600 PASS
   func  slow clk_rmii registers              432   2.638   2.924   0.286  insertion 3.000, skew 0.600 PASS
   func  slow clk_mii registers               222   2.707   2.808   0.101  insertion 3.000, skew 0.600 PASS
   checks: 22 passed, 0 failed

``handoff-compare`` found the largest differences between the models and the block at 18 ps
(slow), 11 ps (typical) and 8 ps (fast), within its 50 ps tolerance. ``runs/signoff.csv``
holds the run's figures: setup +0.249 ns, hold +0.052 ns, power 29.294 mW at the workload and
cell area 871,863 um2. The pictures of the README are drawn from this run's ``final.def``.

The mutation check passed with one survivor in the control set, as in the runs before:
``rtl/port_bridge.sv:373``, ``u_port_a.ce`` stuck at 0 in ``ce && mac_rx_valid``. No test
was added for it in this work.
