Release run at the final flow
=============================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran once, uninterrupted, from a clean
checkout of commit 4570e20, from synthesis to the verdict. Nothing was run by hand. It
started at 05:27 and the sign-off command gave its verdict at 08:41, with ``make checks``
done a minute later.

How it ran
----------

Every stage up to ``10_final`` and the final database ``11_eco.odb`` came out with the same
checksum as the second release run's (run record "Second release run"), and so did the
netlist ``final.v``. The ECO stage's retry at half the threads did what the second release
run had done by hand:

.. list-table::
   :header-rows: 1

   * - ECO pass
     - 8 threads
     - 4 threads (retry)
     - Time, both tries
   * - clock
     - routed
     -
     - 501 s
   * - shift
     - 520,179 violations at the start, then DRT-0206
     - 4,718 violations at the start, routed clean
     - 1,310 s
   * - func
     - DRT-0206
     - routed clean
     - 873 s
   * - closure
     - stopped in the router's first iteration, with DRT-1010 lines and no error line
       at the end of its log
     - routed clean
     - 434 s

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 520179.
   [INFO DRT-0199]   Number of violations = 515012.
   [ERROR DRT-0206] checkConnectivity error.
   Error: eco.tcl, 287 detailed route stopped: DRT-0206

The stage times were 24 s for synthesis, 126 s for placement, 176 s for the clock tree,
2,052 s for routing and 41 s for the final stage. The views and ``make handoff`` took
about 5 minutes, and the sign-off command 31 minutes beside ``make checks``.

Verdict
-------

.. code-block:: text

   OPEN  clocks       17 of 19 items passed, 293 s
           fail slew/func/typ_1p20V_25C: 393.34 ps (at most 150), u_port_h.admit_deny$_DFF_PN0_/CLK; 57 of 6635 pins over
           fail slew/shift/typ_1p20V_25C: 393.34 ps (at most 150), u_port_h.admit_deny$_DFF_PN0_/CLK; 57 of 6635 pins over
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN gabbro_mrp (not signed off): 28 passed; open: clocks; not applicable: lock,
   frozen, levels, faults, record

Every other check passed, ``rebuilt`` included, which compared the committed views with
this run's. The 20 figures that ``--record`` wrote to ``runs/signoff.csv`` are the same as
the second release run's, so the file did not change. The lock check has nothing to
compare in a clean checkout, as in CI.

``make checks`` on the same build:

.. code-block:: text

   checks: failed: check-clocks
   checks: 21 passed, 1 failed

``check-clocks`` fails on the insertion targets only:

.. code-block:: text

   FAIL func slow: clk_core insertion 2.981 ns, over 2.700
   FAIL func slow: clk_mii insertion 3.010 ns, over 3.000
   FAIL shift slow: clk_core insertion 3.040 ns, over 2.700

The new ``check-clock-phase-netlist`` passed on ``final.v`` (1,144 phases of each RMII
clock and 573 of each MII clock, all exactly 10 or 20 ns, 17 ``rst_n`` positions, no
error), and its bad input, the same netlist with ``por_n`` and ``rst_n`` swapped, failed as
it must. ``handoff-compare`` found the largest difference between the timing models and
the block at 17 ps (slow, ``scan_out[1]``), 13 ps (typical) and 8 ps (fast).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
   * - Setup slack, worst over modes and corners
     - +0.147 ns
   * - Hold slack, worst
     - +0.036 ns
   * - Register clock pins over 150 ps, typical
     - 57 (worst 393 ps)
   * - ``clk_core`` skew, func, slow / typical / fast
     - 0.438 / 0.400 / 0.405 ns
   * - ``clk_core`` skew in shift, slow
     - 0.497 ns
   * - Latest register, ``clk_core`` func / shift / ``clk_rmii`` / ``clk_mii``, slow
     - 2.981 / 3.040 / 2.937 / 3.010 ns
   * - Crossing skew, worst
     - 0.328 ns
   * - Idle power against full load, typical
     - 14.9% (4.782 of 32.064 mW)
   * - Power at the workload (sign-off)
     - 31.6 mW
   * - Cell area
     - 886,387 um2

What is open
------------

- Clock pin slew at the typical corner, 57 pins. The attempts of run record "Leaf buffers
  moved to their registers" did not close it without breaking skew.
- The insertion targets of ``make check-clocks``, as above.
- The router's thread-count dependence (DRT-0206 at 8 threads on two of four passes, and a
  stop without an error line on a third) has no known cause here. The OpenROAD project has
  closed reports of the same error in the router's first iteration, one on an IHP SG13G2
  design ("detailed route failed on 0th iteration with [ERROR DRT-0206] checkConnectivity
  error"). The retry at 4 threads routed every pass.
