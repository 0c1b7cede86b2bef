Run at the split tree
=====================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran once, uninterrupted, from a clean
checkout of commit 9cb26e6, with the clock tree of attempt E3 in run record "Gated branches
split at the SRAMs". It started at 11:51 and ended at 15:11, with nothing run by hand. It is
not a release: the sign-off command failed it, and release 1.0 stays the run of run record
"Release run at the final flow".

Verdict
-------

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed
           fail slow_1p08V_125C: 2 of 44317 loaded nets have no or partial parasitics (unrouted or open?):
           clock_branch_eco_u_clocks_u_gate_fdb_u_cell_3_net_1, clock_branch_eco_u_clocks_u_gate_fwd_u_cell_2_net_0
   FAIL  clocks       19 of 20 items passed
           fail pending/*: nothing fails under the pending row gabbro_mrp:clocks: remove the row
   FAIL  routing      5 of 6 items passed
           fail opens: 2 of 44355 signal nets open: clock_branch_eco_u_clocks_u_gate_fdb_u_cell_3_net_1
           (u_clocks.u_gate_fdb.u_cell_3/CLK on Metal1 at 1842.217 1268.080 um does not reach
           clock_branch_eco_u_clocks_u_gate_fdb_u_cell_3_1/X), ...
   FAIL  lvs          10 of 11 items passed
   SIGNOFF FAIL gabbro_mrp (not signed off): 24 passed; failed: routing, lvs, parasitics, clocks,
   rebuilt; not applicable: lock, frozen, levels, faults, record

Clock pin slew met the 150 ps limit at the typical corner on every pin, in both modes, for
the first time, so the only failure of ``clocks`` is its pending row, which is now removed.
``rebuilt`` failed because the committed views are release 1.0's and the new tree changes
the models' clock latencies and the LEF's obstruction outline. Slack, electrical, antennas,
DRC, equivalence, IR drop, power, gate-level simulation (24 of 24) and every function check
passed.

``make checks`` on the same build passed 21 of 22. ``check-clocks`` passed in both modes at
every corner, insertion included, and ``check-power`` failed:

.. code-block:: text

   idle / full load, standard cells: 16.3% (limit 15%)
   clock network share of standard-cell power: idle 88.4%, full load 59.8%
   check-power: FAIL idle is 16.3% of full load, above 15%

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (commit 4570e20)
     - This run (commit 9cb26e6)
   * - Setup slack, worst over modes and corners
     - +0.147 ns
     - +0.219 ns
   * - Hold slack, worst
     - +0.036 ns
     - +0.058 ns
   * - Register clock pins over 150 ps, typical
     - 57 (worst 393 ps)
     - none
   * - ``clk_core`` skew, func, slow / typical / fast
     - 0.438 / 0.400 / 0.405 ns
     - 0.443 / 0.325 / 0.263 ns
   * - Latest register, ``clk_core`` func / shift / ``clk_rmii`` / ``clk_mii``, slow
     - 2.981 / 3.040 / 2.937 / 3.010 ns
     - 2.625 / 2.625 / 2.944 / 2.808 ns
   * - Crossing skew, worst, func / shift
     - 0.328 ns / not listed
     - 0.368 / 0.345 ns
   * - Idle power against full load, typical
     - 14.9% (4.782 of 32.064 mW)
     - 16.3% (4.929 of 30.152 mW)
   * - Power at the workload (sign-off)
     - 31.6 mW
     - 29.7 mW
   * - Cell area
     - 886,387 um2
     - 872,042 um2
   * - Open nets
     - none
     - 2

``handoff-compare`` found the largest differences between the models and the block at
19 ps (slow), 13 ps (typical) and 9 ps (fast), within its 50 ps tolerance.

The two open nets
-----------------

Both open nets were made by the ECO's clock pass, which brings an early gated branch to its
target with a chain of ``sg13g2_buf_4`` ahead of the gate. The pass made its chains and only
then started the incremental global route, which took the new nets as routed. It gave guides
only to the nets whose cells the legalizer then moved, and the detailed router routes only
nets with guides, without a message for the others. Two of the 101 new nets kept no wire:
the guide file written after a new incremental global route on the final database holds no
entry for either of them, and marking both nets changed and routing again left them
unrouted as well.

Placing a chain's buffers 15 um apart, so that no new net lies in one global-route cell,
was tried first on this run's ``10_final.odb`` and left 34 nets unrouted: fewer buffers
were moved by the legalizer, and fewer nets got guides. The clock pass now starts the
incremental route ahead of its edits, as the other passes do. On this run's ``10_final.odb``
it then routed all 101 new nets, with no violation left. Every ECO pass now also stops
where a net of two or more pins has no wire, and that check names both nets on this run's
final database.

The router's stops in the ECO
-----------------------------

As in every release run, the first tries of the shift, func and closing passes stopped and
the retries at 4 threads routed them:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 483831.
   [ERROR DRT-0206] checkConnectivity error.
   Detailed route stopped on 2470 nets with non-orthogonal wires, which are routed again

The first try of each of these passes extracted its starting database in its own session,
because the pass before writes no parasitics, and the retry read the file that the first try
had written. The clock pass, whose start has its parasitics from the final stage's reports,
never stopped. Each pass was run again from this run's databases at 8 threads with the
starting database extracted in a session of its own: each routed at the first try (4,435
violations at the start of the shift pass, then 0), and the three results had the same
checksums as this run's ``11_eco_shift.odb``, ``11_eco_func.odb`` and ``11_eco.odb``.
The ECO stage now extracts its start that way, which leaves its results unchanged and saves
the failed tries.

What is open
------------

- The two open nets. The clock pass's fix is judged as described above, not through a
  whole run.
- Idle power at 16.3% of full load, against 15%. The clock network took 4.359 mW idle and
  18.032 mW at full load, against 4.208 and 19.920 mW in release 1.0, so the ratio rose
  mostly because full load fell. Meeting 15% needs about 0.41 mW less idle power. The
  balance chains ahead of the root gates (``clock_branch_delay*`` from the tree stage and
  ``clock_branch_eco*``, 101 ``sg13g2_buf_4`` from the ECO alone) toggle while the gates
  are closed, and the same delay after each gate's output would be gated. This was read
  from the scripts and reports and not tried.
- The committed views, which are committed again from the next whole run that passes.
- A whole run of the current flow.
