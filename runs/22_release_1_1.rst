Release 1.1
===========

This record covers the power check's time bound, the release run of commit ba4de2e and the
release bars on its build.

The power check's time bound
----------------------------

A ``make signoff THREADS=8`` from a clean checkout of commit 6c644b3, with the locked limits
beside it, gave ``SIGNOFF PASS`` with 31 passed, but ``make checks`` passed 21 of 22 and the
target exited with status 2:

.. code-block:: text

   check-power: building the gate-level simulation with Verilator 5.046 ..., about 3 to 4 minutes
   check-power: built in 524 s
   check-power: FAIL simulation timed out after 900 s, see build/checks/power/workload_trace.log
   checks: failed: check-power
   checks: 21 passed, 1 failed

The checks run beside the sign-off command, so the build took 524 s in place of about 260 s
(262 s in the run at 061bdd0), and the traced workload run, about ten times slower than the
untraced one, was stopped at the fixed bound of 900 s.
Its log was empty, because Verilator buffers the output of a run written to a file.

The fix (commit ba4de2e):

- The activity testbench prints ``PROGRESS`` with the simulated time every 50 us and flushes
  its output, as do the trace's start and stop lines.
- A run fails when its log has not grown for 600 s, and the Verilator build when its log has
  not grown for 900 s. A traced run may take 30 times as long as its untraced run, plus 60 s.
  A run that is stopped is named with the simulated time that it reached, and the check
  prints each running simulation's time every two minutes.
- ``check-power-short-bound`` gives each traced run only its untraced run's time, and must
  fail.
- ``make signoff`` gives the sign-off command ``nproc`` less 3 cores, at most ``THREADS``, since
  the checks run one at a time and use at most 3 at once (two simulations and the check
  itself). On this 15-core machine that is 8 and 3. It logs the one-minute load average every
  minute while both run.

Before the release run, the new check ran on the final layout of the run at 061bdd0 (the same
layout, checksum for checksum) beside a sign-off run at 6 cores and a second sign-off run at 8
cores on another build, which is more load than ``make signoff`` puts on the machine:

.. code-block:: text

   check-power: built in 324 s
   check-power: workload run passes on the netlist in 64 s, window 81855 to 1634175 ns
   check-power: idle run passes on the netlist in 134 s, window 921335 to 2921335 ns
   check-power: traced workload run reached 1634175 ns in 624 s of its bound of 1980 s
   check-power: traced idle run reached 2921335 ns in 268 s of its bound of 4081 s
   check-power: PASS, idle at 13.7% of full load, clock network 85.8% of idle and 59.2% of full load, after 1149 s

With the bound at one times the untraced run it failed as it must:

.. code-block:: text

   check-power: FAIL the traced workload run passed its bound of 116 s (1 times the untraced run's 56 s, plus 60 s) at 400000 ns, after 116 s, see .../workload_trace.log
   expect-fail: PASS, the check failed with 'check-power: FAIL the traced workload run passed ...'

The release run
---------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran once, uninterrupted, from a clean
checkout of commit ba4de2e, with a copy of the specification's locked limits beside the
checkout, so that the sign-off command judged ``lock``. Nothing was run by hand. It started at
01:59:46, the final database was written at 03:17:28, the hand-off views at 03:23:44, the
sign-off verdict came at 03:54:29 and ``make checks`` ended at 04:07:18. The target ended at
04:07:44 with status 0.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - Synthesis, floorplan, scan, grid, pins
     - 49
   * - Placement and scan stitching
     - 170
   * - Clock tree
     - 251
   * - Routing
     - 1,581
   * - Final stage
     - 47
   * - ECO passes clock, shift, func and closing
     - 547, 763, 605 and 332

Every ECO pass routed at the first try. As in the run at 061bdd0, the shift pass's detailed
router refused the guides of its incremental global route as congested (DRT-0352) and routed
once they were given again without the mark.
The final database ``11_eco.odb`` has the same checksum as that of the run at commit 061bdd0
(``ea20491f7d2382804504120773c8432c``), and so do the stages before it that were compared
(``1_synth.v``, ``6_place.odb``, ``8_cts.odb``, ``9_route.odb``, ``10_final.odb``).
The 20 recorded figures are the same, so ``runs/signoff.csv`` is unchanged.

.. code-block:: text

   signoff: sign-off on 8 cores and make checks on up to 3, of 15
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 0 s
   ...
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gabbro_mrp: 30 passed; not applicable: frozen, levels, faults, record
   checks: 23 passed, 0 failed
   signoff: highest one-minute load average 10.13 on 15 cores, in 44 samples

The one-minute load average stayed at or below 10.13 on the 15 cores while the sign-off
command and the checks ran side by side (``build/gabbro_mrp/logs/load.log``, one sample a
minute). The release bars below joined for the last ten minutes of the checks, at 6 cores.
``check-power`` built its simulation in 294 s, ran the workload and idle runs in 64 s and
118 s, and the traced runs in 496 s and 238 s, against bounds of 1,980 s and 3,600 s.
``check-power-short-bound`` stopped the traced workload run at 136 s, at 400,000 ns, and
passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run at 061bdd0
     - Release run
   * - Verdict
     - ``SIGNOFF PASS``, 29 passed, ``lock`` not applicable
     - ``SIGNOFF PASS``, 30 passed, ``lock`` passed
   * - ``make checks``
     - 22 of 22
     - 23 of 23, with ``check-power-short-bound``
   * - Setup, hold (ns)
     - +0.249, +0.052
     - +0.249, +0.052
   * - Power (mW), cell area (um2)
     - 29.294, 871,863
     - 29.294, 871,863
   * - ``clk_core`` insertion and skew at slow (ns)
     - 2.595, 0.546
     - 2.595, 0.546 (every ``make check-clocks`` figure the same)
   * - Idle power
     - 13.7% (4.062 of 29.707 mW)
     - 13.7% (4.062 of 29.707 mW)
   * - Time from checkout to the last check
     - 1 h 45 min
     - 2 h 8 min, with the checks beside the sign-off command

The release bars
----------------

``signoff run signoff/gabbro_mrp.toml --release -j 6 --out build/signoff/release`` ran on the
same build from 03:57 to 04:30, beside the last of the checks, and held nothing against the
release.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 815 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_2P_1024x32_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS gabbro_mrp: 31 passed; not applicable: frozen, levels, faults

The kit's extra DRC rules, which the command leaves out of a release of over 10,000 cells,
ran in the release run's own DRC check and passed there (1,526 s). Density was checked in
neither run.

Probes and what was not checked
-------------------------------

``make probes`` ran on the build of the release run, from a checkout of commit c8617bb, which
adds the probes and leaves the flow as it is. Its summaries are in
``runs/probes_release_1_1.txt``, and *Gabbro-MRP release 1.1*, "Open items", reads them.
The same probes on the layout of the run at 061bdd0 gave the same lines.
Each probe fails when one of its sessions stops, and the first try of the slew probe did,
in two of its six sessions, on a clock net driven by a port. Probes judge nothing, so they
have no bad inputs.

The three clock leaf buffers without load and the 579 ``clkload`` inverters were found by a
short odb query on the layout of the run at 061bdd0, which is not in ``make probes``.
``make probe-eco-congestion`` gives one overflowing Metal2 edge under a VDD strap's via
stacks in the shift pass's incremental global route. With ``ECO_CLEAR_ADJUSTMENTS=1``, which
sets the layer adjustments that the routing stage stored in the database to 0 ahead of that
route, the same pass on the release build gives none:

.. code-block:: text

   Layer adjustments set to 0
   ECO congestion: 0 overflowing edges in the incremental global route of the shift pass

That was judged at global route only, and no detailed route followed it. No new layout was
tried in this record, and the flow's ECO stage is unchanged.
