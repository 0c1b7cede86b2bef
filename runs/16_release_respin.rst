Second release run
==================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran from a clean checkout of commit
40c58bc, with the ECO changes of run record "ECO closure on the release layout". Every
stage up to ``10_final`` came out identical to the first release run's (the same database
checksum), and the clock pass of the ECO gave the same branch edits.

How it ran
----------

The shift pass of the ECO stopped in the detailed router:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 520179.
   [INFO DRT-0199]   Number of violations = 515012.
   [INFO DRT-0199]   Number of violations = 513789.
   [ERROR DRT-0206] checkConnectivity error.
   Error: eco.tcl, 284 detailed route stopped: DRT-0206

A normal start is 3,000 to 5,000 violations. Run again on the same database, the pass
stopped at the same 520,179 violations with 8 threads, and routed cleanly with 4
(4,718 at the start, 0 at the end). The func pass that followed did the same: 527,092 and
DRT-0206 with 8 threads, clean with 4. Both passes were run by hand with 4 threads after
the failure, and the ECO stage now retries a pass at half the threads by itself (commit
a5bc02e).

The views, ``make handoff`` and the sign-off command then ran on that build. Setup missed
by 0.019 ns at the slow corner on one SRAM address path:

.. code-block:: text

   FAIL  slack        38 of 39 items passed
           fail setup/func/slow_1p08V_125C: -0.018778 ns (at least 0),
           u_fbuf.reader_cell[14]$_DFFE_PN0P_/Q to u_fbuf.u_bank0.u_mem/B_ADDR[3]

The func pass had read +0.001 ns on that path before it rerouted every SRAM and port net,
which moved the path's wires. A closing func pass (commit 4f41c22) repairs on the extracted
route of the func pass and reroutes only the nets that it changes. It was run by hand on
this build with the script of that commit, and took the stage report at the slow corner
from -0.188 ns to +0.034 ns in func, with 3 new cells and 15 rerouted nets, without a
DRT-1010 stop. The views, ``make handoff``, the sign-off command with ``--record`` and
``make checks`` then ran again on the closed database, side by side.

Verdict
-------

.. code-block:: text

   SIGNOFF FAIL gabbro_mrp (not signed off): 25 passed; failed: gatesim, electrical, rebuilt;
   open: clocks
   FAIL  gatesim      24 of 25 items passed
           fail pending/*: nothing fails under the pending row gabbro_mrp:gatesim: remove the row
   FAIL  electrical   19 of 20 items passed
           fail pending/*: nothing fails under the pending row gabbro_mrp:electrical: remove the row
   FAIL  rebuilt      1 of 4 items passed
           fail views/gabbro_mrp_slow.lib: 261 entries differ from build/gabbro_mrp/handoff/gabbro_mrp_slow.lib
   OPEN  clocks       17 of 19 items passed
           fail slew/func/typ_1p20V_25C: 393.34 ps (at most 150), u_port_h.admit_deny$_DFF_PN0_/CLK; 57 of 6635 pins over

- Gate-level simulation and slew and capacitance pass. They failed only because the pending
  list still named them, and both rows are removed.
- ``rebuilt`` compared the first release run's views. This run's views are committed in
  ``views/``, and ``signoff run --only rebuilt`` on the same build passed 4 of 4 with them.
- Clock pin slew at the typical corner is unchanged, as the pending list says.
- With the pending list and views of this commit, the sign-off command run again on the
  same build (without ``--record``) gave:

  .. code-block:: text

     SIGNOFF OPEN gabbro_mrp (not signed off): 29 passed; open: clocks; not applicable: lock,
     frozen, levels, faults

- Every other check passed: design, size, structure, crossings, equivalence, RTL,
  placement, macros, grid, routing, antennas, DRC and LVS with the kit's decks, parasitics,
  corners, slack, sdc, constrained, exceptions, power, IR drop, bench, coverage, mutants and
  goals.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First release run
     - This run
   * - Setup slack, worst over modes and corners
     - +0.103 ns
     - +0.147 ns
   * - Hold slack, worst
     - +0.039 ns
     - +0.036 ns
   * - Pins over slew or capacitance
     - 2
     - 0
   * - Register clock pins over 150 ps, typical
     - 57
     - 57
   * - ``clk_core`` skew, func, slow / typical / fast
     - 0.424 / 0.414 / 0.412 ns
     - 0.438 / 0.400 / 0.405 ns
   * - ``clk_core`` skew in shift, slow
     - 0.619 ns
     - 0.497 ns
   * - Latest register, ``clk_core`` func / shift / ``clk_mii``, slow
     - 2.977 / 3.172 / 3.002 ns
     - 2.981 / 3.040 / 3.010 ns
   * - Idle power against full load
     - 14.9%
     - 14.9% (4.78 of 32.06 mW)
   * - Cell area
     - 886,325 um2
     - 886,390 um2

Clock figures are from ``make check-clocks`` and power from ``make check-power`` on this
run's final layout, both run by ``make checks`` beside the sign-off command.
