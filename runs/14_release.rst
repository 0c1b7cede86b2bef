Release run
===========

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran from a clean checkout of commit
e160a8f. It built every stage to the clock pass of the ECO, whose shift pass then stopped in
the detailed router:

.. code-block:: text

   Detailed route stopped on 44 nets with non-orthogonal wires, which are routed again
   Detailed route stopped on 33 nets with non-orthogonal wires, which are routed again
   Detailed route stopped on 31 nets with non-orthogonal wires, which are routed again
   Error: eco.tcl, 195 detailed route stopped three times on non-orthogonal wires

The router reads some wires at SRAM pins of a database written by an earlier session as
non-orthogonal (DRT-1010), and names only a few dozen nets each time. ``route_in_detail``
now retries up to 12 times and, on the first such stop, takes the wires of every net on an
SRAM pin as well (commits 431f5d2 and 24b7d71). The shift and func passes of the ECO, the
stage reports, the views, ``make handoff`` and ``signoff run signoff/gabbro_mrp.toml -j 8
--record`` were then run by hand in the same checkout with those two files, by the commands
of ``flow/backend.mk``. Neither pass stopped on DRT-1010 that time. The project's own checks
(``make checks``) ran on a copy of the same build while the sign-off command ran.

A preview of the whole run at commit bc53ada came first. Its routed clock spread to
1.123 ns of ``clk_core`` skew at the slow corner once extracted, although the tree stage had
read 0.530 ns on the placement estimate. The branches kept their structure but not their
balance, so the ECO gained a first pass that moves buffers of each gate's delay chain by the
branch's extracted miss (commit e160a8f). On the preview's layout that pass brought the skew
to 0.394/0.400/0.388 ns at slow, typical and fast.

Verdict
-------

.. code-block:: text

   SIGNOFF FAIL gabbro_mrp (not signed off): 24 passed; failed: gatesim, antenna, rebuilt;
   open: clocks, electrical
   FAIL  antenna      1 of 2 items passed
           fail pending/*: nothing fails under the pending row gabbro_mrp:antenna: remove the row
   FAIL  rebuilt      0 of 4 items passed
   FAIL  gatesim      22 of 24 items passed
           fail final/test=resets: ... ERROR scan: irq fell on entering scan mode
   OPEN  electrical   15 of 19 items passed
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place18179/X 611.2 fF (at most 600)
           fail slew/func/fast_1p32V_m40C: 1 pins over; worst u_fbuf.u_bank1.u_mem/A_DIN[15] 0.3811 ns (at most 0.38)
   OPEN  clocks       17 of 19 items passed
           fail slew/func/typ_1p20V_25C: 393.63 ps (at most 150), u_port_h.admit_deny$_DFF_PN0_/CLK; 57 of 6635 pins over
   PASS  slack        39 of 39 items passed

- The antenna check itself passed. It failed only because the pending list still named it,
  and the row is removed.
- ``rebuilt`` compared the committed views of the earlier layout with the ones built here.
  The views of this run are now committed in ``views/``; no run has compared them yet.
- ``gatesim`` fails on the final netlist in the reset runs. The bench checks ``irq`` across
  ``clk_core`` edges with ``scan_en`` high, which shifts the stitched chains of the netlist
  and not the RTL, so the check is wrong for the netlist. The synthesized netlist passes.
  The test stays in as a listed miss until that part runs with ``scan_en`` low.
- Every other check passed: design, size, structure, crossings, equivalence, RTL, placement,
  macros, grid, routing, DRC and LVS with the kit's decks, parasitics, corners, slack, sdc,
  constrained, exceptions, power, IR drop, bench, coverage, mutants and goals.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Record 10
     - This run
   * - Setup slack, worst over modes and corners
     - +0.034 ns
     - +0.103 ns
   * - Hold slack, worst
     - +0.048 ns
     - +0.039 ns
   * - Nets over the antenna rule
     - 58
     - 0
   * - Pins over slew or capacitance
     - 17 and 65 at slow, SRAM input 0.592 ns at typical
     - 1 capacitance (611 fF), 1 SRAM input (0.381 ns at fast)
   * - Clock pins over 150 ps at typical
     - 33 (521 ps)
     - 57 (394 ps)
   * - ``clk_core`` skew, slow / typical / fast (func)
     - 1.389 / 0.982 / 0.722 ns
     - 0.424 / 0.414 / 0.412 ns
   * - ``clk_core`` skew in shift, slow
     - 1.389 ns
     - 0.619 ns
   * - Latest ``clk_core`` register, slow (func / shift)
     - 3.744 ns
     - 2.977 / 3.172 ns
   * - Latest ``clk_rmii`` / ``clk_mii`` register, slow
     - 3.636 / 3.208 ns
     - 2.935 / 3.002 ns
   * - Crossing skew to ``clk_rmii`` / ``clk_mii``, slow
     - 0.762 / 0.392 ns
     - 0.331 / 0.313 ns (0.331 / 0.370 in shift)
   * - Power at the workload (sign-off)
     - 30.6 mW
     - 31.6 mW
   * - Idle over full load, standard cells, typical (``make check-power``)
     - 12.3%
     - 14.9% (4.79 of 32.15 mW; clock network 88% of idle, 62% of full load)
   * - Standard-cell area
     - 857,556 um2
     - 886,325 um2
   * - Timing models against the block (``make handoff-compare``)
     - not built
     - within 19 ps at the slow corner (``scan_out[2]``, clock to output)

``make checks`` on the same build ended ``checks: 19 passed, 1 failed``, the failure being
``check-clocks`` (insertion at the slow corner and the shift skew, listed in
``signoff/pending``). The clock figures are ``make check-clocks`` on the final layout with its
extracted parasitics. The idle share rose from 12.3% to 14.9% because the balance buffers ahead of
the gates run whenever ``clk_core`` does, and it is now close to its 15% limit.
