Learns through a flush of three passes, two learns of one address during a flush, and the statistics branch
============================================================================================================

This record covers the RTL mend of the learns that a flush could lose or take out of order,
its layout in run 43, which passed the sign-off command and missed the ``clk_core`` insertion
target in ``make checks``, and run 44, whose ECO clock pass brings the late statistics branch
back.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Change
     - Evidence
   * - A request during the second pass of a flush joins that pass, so a flush has at most
       two passes (commit 06ead26, ``fdb``)
     - Bench run ``test=flush``, a third FLUSH write at cycle 775 with three frames on A, B and
       H at the shortest receive gap: with the RTL of 29986cd, FLUSH_DONE at 1,555 cycles and
       ``A's source 02-5a-00-00-00-33 unknown after the flush, its learn was lost`` (B and H
       too, and B's alone with A and B only); with this RTL, FLUSH_DONE at 1,043 and all
       nine sources known
   * - Each port keeps its oldest waiting learn in a slot of the forward engine and the next
       in its bridge, and ``order_port`` lists the learns in the order that they were made
       (commit 06ead26, ``forward_engine``)
     - Bench run ``test=flush``, twelve cases of one source learned on two ports 120 cycles
       apart during a flush of two passes: with the RTL of 29986cd, cases 1, 3, 4, 8, 10
       and 11 failed (``frame from H to source 02-5a-00-03-00-47 reached A, expected B
       alone``); with this RTL, the later port has the source in all twelve
   * - The learns that waited through a flush are held, and a flush requested before they are
       applied discards them (commit 06ead26)
     - Bench run ``test=flush``, a second flush of two passes written 5 cycles after the first
       FLUSH_DONE: with the RTL of 29986cd, the sources of every port's second frame of the
       first flush known after the second flush and those of its first frame of the second
       flush lost (``A's source 02-5a-00-00-00-3e unknown after the flush, its learn was
       lost``, B and H too); with this RTL, the six of the first flush unknown and the six of
       the second known
   * - The ECO clock pass takes buffers out of the delay chain ahead of a late gate once none
       is left behind it (commit 4c5a11f)
     - run 44 below

The new checks are in commits c542935, aef863f and 06c1b4e. Both RTLs were also run with
``QUEUE_DEPTH`` 8 in a copy of the bench build, with the same result: every new check fails
on the RTL of 29986cd and passes on this one. That copy is not part of the repository.

The cause, in short: ``fdb`` set ``flush_again`` on every request during a pass, so passes
could follow one another without end while no learn was applied. The forward engine's queue
of three took the first three learns of a flush, and each bridge kept one more, replaced by
its port's next. A port with two learns after the queue filled lost one, and waiting bridges
were then taken round robin, not in the order their frames ended. No learn is applied during
a flush, so a request during the second pass needs no third: that pass already clears every
entry learned before the request. With at most two passes, a learn waits at most about 1,060
cycles (units document, "Database"), and a port makes learns at least 554 cycles apart, so a
slot and a bridge per port hold every learn that the interface's traffic can make. Two
flushes back to back would still add their waits, so the held learns of the first are
discarded by the second, which would clear them anyway.

Run 43, sign-off passed and check-clocks failed
-----------------------------------------------

Run 43 was ``make eco THREADS=8`` from an empty build at commit 06ead26, then
``make handoff``, ``make handoff-commit``, the views committed (f9c00b6), and
``signoff run signoff/gabbro_mrp.toml -j 12 --record`` with ``make checks`` beside it. The
planned utilization fell from 55.7% to 55.5%, since the slots need no shifting queue, and
the cells, buffers and ties aside, from 32,424 to 31,583. Global route had no overflow and
detailed routing no violations.

.. code-block:: text

   SIGNOFF PASS gabbro_mrp: 30 passed; not applicable: frozen, levels, faults, record
   setup/func/slow_1p08V_125C 0.23725 ns (at least 0), u_fdb.op_key[46]$_DFFE_PN0P_/Q to u_fdb.write_way[3]$_DFFE_PN0P_/D
   hold/func/fast_1p32V_m40C 0.10367 ns (at least 0), mii_txd[2] to u_mac_h.u_receive.in_data[2]$_DFF_PN0_/D

``make checks`` passed 28 of 29. ``check-power`` gave 13.1% idle (3.874 of 29.517 mW), and
``check-clocks`` failed:

.. code-block:: text

   FAIL func slow: clk_core insertion 2.750 ns, over 2.700
   FAIL shift slow: clk_core insertion 2.750 ns, over 2.700
     latest: u_stats.port_count[226]$_DFFE_PN0P_/CLK 2.748, u_stats.rx_octets_q[12]$_DFFE_PN0P_/CLK 2.748, u_stats.tx_octets_q[22]$_DFFE_PN0P_/CLK 2.750

The late registers hang from ``u_clocks.u_gate_stats.u_cell_2``. The ECO clock pass had read
that branch 0.285 ns late and taken out the one delay buffer behind the gate, and then left
the gate where it was:

.. code-block:: text

   Branch u_clocks.u_gate_stats.u_cell_2: mean 2.776 ns, target 2.491 ns, removed 1 buffers behind the gate
   Late u_clocks.u_gate_stats.u_cell_2 by 0.165 ns: its clock net is a delay chain, not moved

The gate's clock net is driven by ``clock_branch_delay20953``, a buffer of the tree stage's
delay chain that drives the gate alone. ``pad_branch`` took buffers only where the chain
started, behind the gate, and stopped when none was left there. It now goes on with the
chain ahead of the gate.

Run 44, the signed-off layout
-----------------------------

Run 44 took run 43's stages up to the final stage into a build of its own and ran
``make eco`` with ``THREADS=8`` at commit 4c5a11f, then ``make handoff``,
``make handoff-commit``, the views committed (e7cb4ba), and
``signoff run signoff/gabbro_mrp.toml -j 12 --record`` with ``make checks`` beside it.
The clock pass now reads:

.. code-block:: text

   Branch u_clocks.u_gate_stats.u_cell_2: mean 2.776 ns, target 2.491 ns, removed 1 buffers behind the gate and 1 ahead

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - Synthesis, floorplan, scan, grid, pins (run 43)
     - 31
   * - Placement and scan stitching (run 43)
     - 137
   * - Clock tree and routing (run 43)
     - 231 and 1,985
   * - Final stage (run 43)
     - 36
   * - ECO passes clock, shift, func, closing and ports (run 44)
     - 552, 715, 681, 285 and 330

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  clocks       19 of 19 items passed
   PASS  power        4 of 4 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS gabbro_mrp: 30 passed; not applicable: frozen, levels, faults, record
   setup/func/slow_1p08V_125C 0.37979 ns (at least 0), u_fdb.op_key[46]$_DFFE_PN0P_/Q to u_fdb.write_way[3]$_DFFE_PN0P_/D
   hold/func/fast_1p32V_m40C 0.10367 ns (at least 0), mii_txd[2] to u_mac_h.u_receive.in_data[2]$_DFF_PN0_/D

Coverage was 99.2% of lines and 98.4% of branches, and mutants 30 of 30 and 19 of 20 in
control, where mutant 94 survives as before. ``make checks`` passed all 29 targets:

.. code-block:: text

   func  slow clk_core registers             6155   2.189   2.622   0.432  insertion 2.700, skew 0.600 PASS
   func  slow clk_rmii registers              432   2.716   2.894   0.179  insertion 3.000, skew 0.600 PASS
   func  slow clk_mii registers               222   2.428   2.603   0.175  insertion 3.000, skew 0.600 PASS
   shift slow clk_core with SRAM clocks      6910   2.189   2.622   0.432  skew 0.600             PASS
   idle / full load, standard cells: 13.1% (limit 15%)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 42
     - Run 43
     - Run 44
   * - Setup, hold (ns)
     - +0.104, +0.115
     - +0.237, +0.104
     - +0.380, +0.104
   * - Power (mW), cell area (um2)
     - 29.022, 904,065
     - 29.089, 896,803
     - 29.068, 896,750
   * - Starting utilization
     - 55.7%
     - 55.5%
     - 55.5%
   * - ``clk_core`` insertion at slow, func and shift (ns)
     - 2.622, 2.622
     - 2.750, 2.750
     - 2.622, 2.622
   * - Idle power over full load
     - 12.9%
     - 13.1%
     - 13.1%

The clock pin slew is 124 ps at most at the typical corner, at ``u_fdb.timer_low[3]``, whose
leaf net is driven by an ``sg13g2_buf_1`` stage of a free-running chain.
``make probe-clock-power`` on run 44 with the idle activity put 1.204 mW in the 545 buffers of
the chains that no gate stops. The other probes of ``make probes`` were not run, and the
release flow (``--release``) was not run. The bound of two waiting learns per port rests on the
units document's derivation. No proof covers it, and no bench run reaches the longest wait.
