The frozen outline, capped clock balancing and the ring manager's waiting frames
================================================================================

This record covers the layout that takes the outline fixed at RTL freeze, the ECO clock
pass that holds every branch under the insertion targets, two changes to the ring manager's
frame builder, and the three trial layouts on the way to the run that was signed off.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Change
     - Evidence
   * - The frame builder makes a frame for a ring port only once the port has a free
       high-queue descriptor, so that a frame due on port A no longer holds port B's
       (commit 3575f97)
     - Bench run ``test=manager``, a ring closing behind two long frames on port A at
       ``MRP_CFG.TEST_MAX`` 1: with the RTL of 74aafd3, 8 topology change frames against 6,
       ``port B's test frame waited behind port A's`` and ``counter 0x174 reads 4, expected
       3``; with this RTL, pass
   * - The builder keeps up to three topology change frames due on a ring port that waits
       for a descriptor (commit 9136399)
     - ``make check-builder``, two ring changes while port B waits: 2 and 2 frames, and 2
       and 1 with the single-bit form that ``check-builder-bad`` applies
   * - The floorplan takes the outline of 2148.48 by 1534.68 um from the settings and checks
       that the memories and the scan cells fit (commit 8d33c13)
     - planned utilization 54.4%, the goal's die area 3,297,229 um2
   * - The ECO's clock pass pads no branch beyond its domain's insertion target less 0.2 ns
       and its own spread above the mean, takes delay buffers out of late branches, and
       gives a late gate or leaf buffer a tap on an earlier tree net (commits 4449f45,
       840d9f3, 28b9f39, 7de26a7)
     - ``make check-clocks`` on the layouts below
   * - The ECO's last pass sizes up the drivers that the closing pass left near a slew or
       capacitance limit, and a pass with nothing to change ends with ``exit`` (commits
       66339c6, d2b4239)
     - sign-off's electrical check on run 38 and the trial below

The runs
--------

Runs 36 to 38 were trials, each stopped or judged in part, and run 39 is the one that was
signed off.

Run 36 tried the first form of the clock pass on the routed database of run 35. It placed
each new tap at its gate and estimated the wire from the tree net's driver, so it chose far
taps on trunk nets and lengthened them. One trunk net grew from 0.46 to 0.73 pF and its other
loads came 0.35 ns later, for example:

.. code-block:: text

     5    0.46    0.19    0.23   10.72 ^ wire19921/X (sg13g2_buf_16)       before
     7    0.73    0.18    0.22   10.71 ^ wire19921/X (sg13g2_buf_16)       after
     3    0.20    0.12    0.68   11.40 ^ clkbuf_leaf_7_clk_core/X (sg13g2_buf_16)

A tap now sits beside the nearest pin of the chosen net, within 250 um of the cell, and is
taken only where its estimate comes within the balance tolerance.

Run 37 was a clone of commit 8d33c13 (RTL of 3575f97) with the clock pass of 840d9f3. The
fixed outline started at 54.4% and routed with no overflow, at +0.086 ns setup and +0.245 ns
hold after routing (slow, func). ``make check-clocks`` passed with ``clk_core`` at 2.679 ns,
21 ps under its target:

.. code-block:: text

   func  slow clk_core registers             6034   2.298   2.679   0.381  insertion 2.700, skew 0.600 PASS
   func  slow clk_rmii registers              432   2.752   2.891   0.139  insertion 3.000, skew 0.600 PASS
   func  slow clk_core with SRAM clocks      6046   2.236   2.679   0.443  skew 0.600             PASS

The padded branches came out later than the 0.12 ns a buffer that counts their chains, so the
guard under the target went from 0.12 to 0.2 ns. The run's last pass found no line input
under its hold margin and stopped with ``invoked "return" outside of a proc``, and make
deleted its database. That pass ran again by hand with the fix, and no sign-off was run on
this layout.

Run 38 was ``make signoff`` from a clone of commit 9136399, with the ECO of 28b9f39 taken in
before its ECO stage began. After routing, ``clk_core`` spread from 1.991 to 2.833 ns. The
clock pass took 3 or 4 delay buffers out of each late leaf net without a gate, but it left
the RMII receive registers of ports A and B and one lockup latch, each behind a delay buffer
of its own at the die's edge, at 2.95 to 3.007 ns against the 3.0 ns target of ``clk_rmii``.
Sign-off then failed on slew and on the committed views:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 94 s
           fail slew/func/slow_1p08V_125C: 2 pins over; worst u_fbuf.u_bank1.u_mem/A_DIN[24] 2.378 ns (at most 0.5952), u_fbuf.u_bank3.u_mem/A_DIN[12] 1.88 ns (at most 0.5952)

The closing pass's ``repair_design`` had split a long net to each pin with an ``sg13g2_buf_1``
900 um from it (``wire22569``). In that session the new nets have no parasitics
(``EST-0027 no estimated parasitics``), so the pass could not judge them, and the ports pass,
which reads the closing pass's extraction, repaired only hold. The ports pass now sizes those
drivers up a size a round. On run 38's closing database it took ``wire22569`` to
``sg13g2_buf_16``, past the fast corner's limit at ``buf_8``, and the other to ``buf_4``, and
routed with no violation. A single delay buffer ahead of one late register is now taken out
as well, which moves one load for one onto the tree net.

Run 39 was ``make signoff`` from a clone of commit 7de26a7, with the ECO of d2b4239 taken in
before its final stage. Its stages up to the final stage had the same inputs as run 38's and
gave the same reports. It was stopped once its hand-off existed, since sign-off would have
read the views of the previous layout, and sign-off then ran on views committed from that
hand-off (commit 4a71cbe), with ``make checks`` beside it. The clock check failed on slew:

.. code-block:: text

   FAIL  clocks       17 of 19 items passed, 258 s
           fail slew/func/typ_1p20V_25C: 178.92 ps (at most 150), scan_lockup_4_4/GATE_N; 5 of 6781 pins over

The pass had taken out the delay buffer ahead of each late RMII receive register and the
lockup latch, which left them on their tree net's wire of about 1 mm to the die's edge. That
wire, and not the buffer, makes them late, so commit df96e03 takes the change back. Sign-off
was stopped after its power check, and the checks when the next run began, so DRC, LVS, IR,
gate simulation and mutants were not judged on this layout.

Run 40, the signed-off layout
-----------------------------

Run 40 is ``make eco`` at commit df96e03 on a copy of run 39's build, whose stages up to the
final stage had the same inputs, then ``make handoff`` and ``make handoff-commit``, the views
committed (d6822b0), and ``signoff run signoff/gabbro_mrp.toml -j 12 --record`` with
``make checks`` beside it, as ``make signoff`` runs them. Its ECO repeated run 38's up to the
ports pass, which added the four delay cells at the host MAC's inputs and sized the two
drivers as in the trial above.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - Synthesis, floorplan, scan, grid, pins (run 39)
     - 30
   * - Placement and scan stitching (run 39)
     - 157
   * - Clock tree and routing (run 39)
     - 193 and 1,476
   * - Final stage (run 39)
     - 39
   * - ECO passes clock, shift, func, closing and ports
     - 269, 557, 528, 497 and 328

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 68 s
   PASS  slack        39 of 39 items passed, 70 s
   PASS  clocks       19 of 19 items passed, 132 s
   PASS  drc          3 of 3 items passed, 1222 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS gabbro_mrp: 30 passed; not applicable: frozen, levels, faults, record

Setup is +0.214 ns and hold +0.107 ns, power 28.999 mW and cell area 878,652 um2, on a die of
3,297,229 um2. Coverage was 99.2% of lines and 98.4% of branches, and mutants 30 of 30 and 19
of 20 in control, where mutant 94 survives as before. The clock pin slew is 67 ps at most at
the typical corner.

``make checks`` passed 28 of 29, with ``check-scan-final`` shifting every chain of the delivered
netlist (``SCAN PASS 8 chains``) and ``check-power`` at 14.9%. ``check-clocks`` failed on
``clk_rmii``:

.. code-block:: text

   func  slow clk_core registers             6036   2.329   2.612   0.283  insertion 2.700, skew 0.600 PASS
   func  slow clk_core with SRAM clocks      6048   2.087   2.653   0.566  skew 0.600             PASS
   func  slow clk_rmii registers              432   2.638   3.015   0.377  insertion 3.000, skew 0.600 FAIL
   shift slow clk_core with SRAM clocks      6791   2.087   2.661   0.574  skew 0.600             PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 35
     - Run 40
   * - Setup, hold (ns)
     - +0.252, +0.073
     - +0.214, +0.107
   * - Power (mW), cell area (um2)
     - 30.456, 880,615
     - 28.999, 878,652
   * - Die (um)
     - 2153.76 by 1538.46
     - 2148.48 by 1534.68
   * - ``clk_core`` insertion, and skew with the SRAM clock pins, at slow (ns)
     - 2.983, 0.553
     - 2.612 (2.661 in shift), 0.574 in shift
   * - ``clk_rmii`` insertion at slow (ns)
     - 3.085
     - 3.015
   * - Idle power
     - 14.8% (4.580 of 30.961 mW)
     - 14.9% (4.393 of 29.408 mW)

What failed or was not checked
------------------------------

- ``clk_rmii`` insertion is 3.015 ns against 3.0 ns, at the four RMII receive registers of
  port A, and stands in ``signoff/pending``. Taking out their delay
  buffers broke the clock pin slew limit (run 39). A tap on an earlier tree net within
  250 um did not come within the balance tolerance, and no tap further away was tried.
- The skew of ``clk_core`` with its SRAM clock pins is 0.574 ns in shift against 0.6 ns, and
  idle power 14.9% against 15%.
- ``make check-builder`` judges the frame builder alone, with a stand-in for the frame
  buffer. The bench covers the frame buffer's side in run ``test=manager``, but no bench run
  makes two ring changes while a ring port waits.
- The ROLE change race and the sequence number with both ring ports disabled, which a design
  review of the admission change found by reading the RTL, were not simulated and are not
  changed.
- ``make probes`` ran on this layout afterwards (``runs/probes_run_40.txt``). The latest
  ``clk_rmii`` registers are port A's four receive registers at 3.015 ns, port B's are at
  2.958 ns, and clock tree buffer inputs see up to 0.411 ns at the slow corner.
- The run is not one uninterrupted ``make signoff``, as above, and ``--release`` was not run.
