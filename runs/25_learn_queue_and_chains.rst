Learns through a flush of two passes, refused ring manager frames, the clk_rmii branch and the free-running chains
==================================================================================================================

This record covers two RTL mends, the ECO clock pass changes that bring ``clk_rmii`` under
its insertion target and the always-on clock chains under the idle power limit, and the two
layouts of the new RTL: run 41, which passed the sign-off command and missed idle power, and
run 42, which was signed off.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Change
     - Evidence
   * - The forward engine takes each bridge's learn at once into a queue of three, whose head
       is the database's request, so a flush of two passes keeps every port's two learns
       (commits 4531530, 280c423, dc3d355)
     - Bench run ``test=flush``, six learns during a flush of two passes at the shortest
       receive gap: with the RTL of e6048d7, ``B's source 1 unknown after the flush, its learn
       was lost`` and the same for H; with this RTL, all six known
   * - A ring manager frame that admission refuses is withdrawn with ``rm_tx_refused`` and
       stays due, so a frame for the other ring port goes first (commit 9cffea9)
     - Bench run ``test=manager``, a change to manager swept over six cycles against a client
       MRP frame for port A: with the RTL of e6048d7, ``port B's first test frame waited behind
       port A's`` (B's frame 1,186 cycles after the write in the fourth trial); with this RTL,
       47 to 85 cycles in every trial
   * - The floorplan allows 2% over the target utilization, the floorplan check's tolerance
       (commit 0ced365)
     - planned utilization 55.7%, against 54.4% before the learn queue
   * - The ECO clock pass takes buffers out of the delay chain that feeds a late branch without
       a gate (commit a802df1)
     - ``clk_rmii`` branch: ``Branch net103: mean 3.035 ns, target 2.744 ns, 3 buffers of its
       delay chain taken out, 0.305 ns`` on run 41
   * - The ECO clock pass gives the inner stages of the free-running ``clk_core`` chains
       ``sg13g2_buf_1`` (commit 7d96a1e)
     - ``make probe-clock-power`` with run 41's idle activity: 2.173 mW in those chains on
       run 41's clock pass database, 1.105 mW on run 42's
   * - The ECO's closing pass repairs setup with a margin of 0.2 ns, and the ports pass sizes up
       the cells of paths that miss setup on the closing pass's extraction, by 0.1 ns (commits
       ddd65bc, 9ecc95b)
     - run 42 below

The runs
--------

Run 41 was ``make route`` and ``make eco`` at commit a802df1 with ``THREADS=8``, then
``make handoff`` and ``make handoff-commit``, the views committed (c1e159c), and
``signoff run signoff/gabbro_mrp.toml -j 12 --record`` with ``make checks`` beside it.
Sign-off passed, 30 checks, with setup at +0.039 ns and hold at +0.116 ns.
``check-power`` failed:

.. code-block:: text

   idle      typ_1p20V_25C       921335 to 2921335    200000     4.869     4.283  88.0%   0.0042     100.0%
   idle / full load, standard cells: 15.9% (limit 15%)
   check-power: FAIL idle is 15.9% of full load, above 15%

The idle clock network rose by 0.48 mW over run 40. ``make probe-clock-power`` put it in the
balance chains that no gate stops:

.. code-block:: text

   run 40   chains ungated    365 buffers   1.6588 mW
   run 41   chains ungated    493 buffers   2.2046 mW

These chains bring the 68 always-on ``clk_core`` registers (ring manager, APB bridge,
registers, resets) to the common arrival. Each of their leaf nets has its own chain of 12 or
13 ``sg13g2_buf_4``, so the count follows how far those registers spread, and in this
placement they spread over more leaf nets. Swapping one stage in an OpenROAD session on run
41's layout, with the idle activity, gave at the typical corner:

.. code-block:: text

   sg13g2_buf_4           power 4.53 uW delay 0.118 ns
   sg13g2_buf_2           power 2.86 uW delay 0.102 ns
   sg13g2_buf_1           power 2.07 uW delay 0.100 ns
   sg13g2_dlygate4sd3_1   power 5.11 uW delay 0.419 ns

The ECO clock pass now gives every inner stage of a ``clk_core`` chain that is not behind a
gate ``sg13g2_buf_1``, and keeps ``sg13g2_buf_4`` at the last stage, which drives the
registers or a gate. The branches are then balanced on the new delays. A first form also
took the divided trees' chains, which made the MII registers in shift 64 ps earlier and the
``clk_core`` skew in shift 0.599 ns on the clock pass's database, so the divided trees keep
theirs. The same session on the clock pass's database of run 41 and of the final form gave
2.173 mW and 1.067 mW for the ungated chains.

Run 41's ``make checks`` read ``build/``, and the link was moved to run 42's build while the
checks ran, so its layout checks (``check-clocks``, ``check-clock-pairs``,
``check-topmetal2``, ``check-scan-final``, ``handoff-compare`` and ``formal-word3-bad``) ran on
a build without a final layout and failed for that reason. They were run again on run 41's
build from a separate checkout of commit c1e159c. All passed but ``check-clocks``, which
failed on the insertion of ``clk_core`` in shift:

.. code-block:: text

   FAIL shift slow: clk_core insertion 2.748 ns, over 2.700
     latest: u_mac_h.u_receive.in_data[1]$_DFF_PN0_/CLK 2.748, u_mac_h.u_receive.in_error$_DFF_PN0_/CLK 2.748

In shift every register is on ``clk_core``, and the ECO's shift pass centres each divided
tree's window on the core's window with buffers ahead of its multiplexer's scan input. It
added three on the MII tree, and the host MAC's receive registers, the latest of that tree,
ended at 2.748 ns. On run 42 the core's window is earlier, the pass added two, and the latest
register in shift is at 2.622 ns. ``clk_rmii`` met its target on run 41, at 2.844 ns.

Run 42, the signed-off layout
-----------------------------

Run 42 took run 41's stages up to the final stage into a build of its own and ran
``make eco`` with ``THREADS=8`` at commit 7d96a1e. Its func pass stopped in the detailed
router with 8 threads and ran again with 4, as ``make eco`` does. Sign-off's slack check
then read one setup miss on the final layout:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.1304 ns (at least 0), u_fbuf.u_bank0.u_mem/B_DOUT[23] to u_fbuf.capture[23]$_DFF_PN0_/D; 1 of 14551 endpoints miss

The closing pass had repaired that path to +0.008 ns on its estimate of the nets that it
rerouted. With a setup margin of 0.2 ns in the closing pass (commit ddd65bc) it read
-0.049 ns at sign-off, and with the ports pass sizing up three cells on the closing pass's
extraction (commit 9ecc95b) it passed. Those two passes ran again by hand on the func pass's
database, with the commands that ``make eco`` uses, after the stage's stamp had been
rewritten (``make build/gabbro_mrp/11_eco.stamp``), so that the build matches the committed
flow. Then ``make handoff``, ``make handoff-commit``, the views committed (840be66), and
``signoff run signoff/gabbro_mrp.toml -j 12 --record`` with ``make checks`` beside it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - Synthesis, floorplan, scan, grid, pins (run 41)
     - 34
   * - Placement and scan stitching (run 41)
     - 154
   * - Clock tree and routing (run 41)
     - 200 and 2,073
   * - Final stage (run 41)
     - 37
   * - ECO passes clock and shift, func at 4 threads, and the last runs of the closing and
       ports passes (run 42, beside other jobs)
     - 379, 1,723, 776, 734 and 372

.. code-block:: text

   PASS  slack        39 of 39 items passed, 119 s
   PASS  clocks       19 of 19 items passed, 221 s
   PASS  power        4 of 4 items passed, 882 s
   PASS  drc          3 of 3 items passed, 1400 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS gabbro_mrp: 30 passed; not applicable: frozen, levels, faults, record

Setup is +0.104 ns, on the SRAM read path above, and hold +0.115 ns. Power is 29.022 mW and
cell area 904,065 um2, on a die of 3,297,229 um2. Coverage was 99.2% of lines and 98.4% of
branches, and mutants 30 of 30 and 19 of 20 in control, where mutant 94 survives as before.
The clock pin slew is 110 ps at most at the typical corner, at
``u_resets.por_core_sync_n``, whose leaf net is driven by an ``sg13g2_buf_1`` stage, since the
clock pass took the last stages out of that chain after the swap (eight leaf nets in all).

``make checks`` passed all 29 targets. ``check-power`` passed at 12.9%:

.. code-block:: text

   workload  typ_1p20V_25C        81855 to 1634175    155232    29.442    16.752  56.9%   0.0756     100.0%
   idle      typ_1p20V_25C       921335 to 2921335    200000     3.785     3.199  84.5%   0.0042     100.0%
   idle / full load, standard cells: 12.9% (limit 15%)

``check-clocks`` passed at every corner in both modes:

.. code-block:: text

   func  slow clk_core registers             6139   2.214   2.622   0.408  insertion 2.700, skew 0.600 PASS
   func  slow clk_rmii registers              432   2.684   2.847   0.163  insertion 3.000, skew 0.600 PASS
   func  slow clk_mii registers               222   2.413   2.722   0.309  insertion 3.000, skew 0.600 PASS
   shift slow clk_core with SRAM clocks      6894   2.214   2.622   0.408  skew 0.600             PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 40
     - Run 41
     - Run 42
   * - Setup, hold (ns)
     - +0.214, +0.107
     - +0.039, +0.116
     - +0.104, +0.115
   * - Power (mW), cell area (um2)
     - 28.999, 878,652
     - 30.110, 906,302
     - 29.022, 904,065
   * - Starting utilization
     - 54.4%
     - 55.7%
     - 55.7%
   * - ``clk_core`` insertion at slow, func and shift (ns)
     - 2.612, 2.661
     - 2.653, 2.748
     - 2.622, 2.622
   * - ``clk_rmii`` insertion at slow (ns)
     - 3.015
     - 2.844
     - 2.847
   * - Idle power
     - 14.9% (4.393 of 29.408 mW)
     - 15.9% (4.869 of 30.530 mW)
     - 12.9% (3.785 of 29.442 mW)
   * - Clock pin slew at typical (ps)
     - 67
     - 53
     - 110

What failed or was not checked
------------------------------

- Run 41 failed ``check-power`` (15.9%) and ``check-clocks`` (``clk_core`` in shift,
  2.748 ns). Run 42 mends both, and run 41 stays in the table as a signed-off layout that
  missed two of the project's own targets.
- Run 42 is not one uninterrupted ``make eco``: its closing and ports passes ran again by hand
  as described above. ``make eco`` from the committed flow runs the same passes in the same
  order, but that was not run in one piece.
- The starting utilization is 55.7% against 54%, in the outline that was fixed at RTL freeze.
- The first form of the chain swap also took the divided trees' chains. The shift skew of
  0.599 ns that it gave on the clock pass's database came before the shift pass, which
  centres the divided trees in shift, so that exclusion was not needed for it. It stays, and
  saves 0.04 mW less.
- On eight leaf nets an ``sg13g2_buf_1`` stage drives the registers, where the clock pass took
  the last stages of a chain out after the swap. The worst clock pin slew at the typical
  corner is 110 ps, against the limit of 150 ps.
- ``make probes`` was not run on run 42, apart from ``make probe-clock-power`` (498 buffers
  and 1.129 mW in the free-running chains at idle).
- The clock pass's buffer removal repeats the rewiring of ``shorten_leaf_chain`` in
  ``shorten_branch_chain``. It was left, so that the signed-off run's ECO stamp stays valid.
