Defect mends and a new layout
=============================

This record covers four RTL mends, the timing of ``scan_en`` in shift, the SRAM clock pins in
the skew of ``clk_core``, the layout that followed, its hold miss at the MII inputs and the
ECO pass that mends it.

What changed
------------

.. list-table::
   :header-rows: 1

   * - Change
     - Test that failed before and passes after
   * - An MRP frame of 129 to 131 bytes ends at its own last byte before the inverted FCS
       (``port_bridge``, word 31 takes the receive word's byte count)
     - ``test=flush``, MRP frames of 128 to 132 and 200 bytes through a client: 14 errors
       before, such as ``unexpected frame of 132 bytes ... stomped``
   * - A learn waiting at the forward engine survives the start of its port's next frame
       (``port_bridge``, ``learn_sa`` registered at the end of the frame)
     - ``test=flush``, learns of A, B and H meeting a FLUSH write with a second frame on
       every port: ``A's source unknown after the flush`` before
   * - A frame made by the ring manager waits for its cell and descriptor instead of being
       dropped, and two high-queue descriptors on each ring port are kept for MRP frames
     - ``test=manager``, a ring opening behind port A's full high queue
       (``MRP_Test seq_number 32 after 30`` before), and a closing behind two long frames,
       which fails with the drop restored
   * - ``reg_rdata`` and ``reg_err`` have no reset, and ``u_sync_core_ready`` takes the core
       reset as data
     - ``make check-read-reset``: 15 of 15 cut reads returned ``0x00000000`` with
       ``apb_pslverr`` low before. The bench's zero-delay ``test=apb`` passes both ways.
   * - Shift times ``scan_en`` and ``scan_in`` at 0 to 16 ns, and lists the dividers as
       registers clocked apart from the mean
     - sign-off's shift timing, and ``make check-scan-final`` on the delivered netlist
   * - The ECO's clock pass keeps every SRAM clock pin within 0.55 ns of the latest
       ``clk_core`` register, and ``make check-clocks`` counts the SRAM pins in the domain
     - ``check-clocks-bad`` with ``clocks_sram_late_taps.sdc``. On the ECO clock pass of a
       build of the old RTL the domain spanned 0.641 ns and 0.545 ns after.

The sign-off run on the new layout (below) passed coverage (99.1% of lines, 98.4% of branches)
and mutants (30 of 30, and 19 of 20 in control, where mutant 94 survives as before).

The layout and its hold miss
----------------------------

The flow ran at 8 threads from a clone of commit b88bd8e, through ``make stitch`` and then
``make eco``, with the stage times below, and sign-off ran on its hand-off. The die grew with
the netlist to 2153.76 um by 1538.46 um (1.400), at 53.9% starting utilization, and the
chains hold 844 or 845 flip-flops with 25 lockup latches.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - Synthesis, floorplan, scan, grid, pins
     - 86
   * - Placement and scan stitching
     - 363
   * - Clock tree
     - 482
   * - Routing
     - 2,418
   * - Final stage
     - 40
   * - ECO passes clock, shift, func and closing
     - 536, 1,107, 607 and 709

Sign-off failed on hold alone, with every other check that had finished passing:

.. code-block:: text

   FAIL  slack        36 of 39 items passed, 96 s
           fail hold/func/slow_1p08V_125C: -0.051843 ns (at least 0), mii_txd[2] to u_mac_h.u_receive.in_data[2]$_DFF_PN0_/D; 3 of 14328 endpoints miss, by 0.1082 ns in all
           fail hold/func/fast_1p32V_m40C: -0.065632 ns (at least 0), mii_txd[2] to u_mac_h.u_receive.in_data[2]$_DFF_PN0_/D; 5 of 14328 endpoints miss, by 0.2369 ns in all

The MII inputs are timed against the forwarded ``mii_tx_clk``, whose edge came at 1.036 ns at
the fast corner, while the host MAC's input registers sit on a late ``clk_mii`` leaf at
1.267 ns.
The ECO sessions load both corners, where a forwarded clock's latency mixes them, so they
leave the hold of paths from the line inputs out, and the stage reports, one corner each,
showed the miss (``Report 11_eco func fast: ... hold -0.083 ns``).

The fix is a last ECO pass (commits 01e8f54 and 3b012c4). It reads the hold of every register
behind an RMII or MII input in a session for each corner and puts ``sg13g2_dlygate4sd1_1``
cells ahead of each register input under 0.1 ns, as many as the worst miss needs at 0.12 ns a
cell. Its first try read the slack scaled by 1e9 and began to insert cells without end. It
was stopped, and the pass now stops on a miss of more than four cells.
On the closing pass's database the pass found six register inputs of ``u_mac_h.u_receive``
and added 11 cells:

.. code-block:: text

   PORT_HOLD fast u_mac_h.u_receive.in_data[2]$_DFF_PN0_/D -0.083 from mii_txd[2]
   PORT_HOLD fast u_mac_h.u_receive.in_valid$_DFF_PN0_/D -0.013 from mii_tx_en
   Port hold at u_mac_h.u_receive.in_data[2]$_DFF_PN0_/D: -0.083 ns, 2 delay cells ahead
   Report 11_eco func slow: WNS 0.088 ns, TNS 0.000 ns, hold 0.111 ns, hold TNS 0.000 ns
   Report 11_eco func fast: WNS 1.771 ns, TNS 0.000 ns, hold 0.056 ns, hold TNS 0.000 ns

The pass ran by hand on the closing pass's database of that build, with the environment that
make gives it (372 s), followed by the stage reports, the views, ``make handoff`` and
``make handoff-commit`` in the same way, from a clone of commit 3b012c4. ``make eco`` runs the
same passes in that order.

Sign-off of the new layout
--------------------------

``signoff run signoff/gabbro_mrp.toml -j 8 --record`` ran on the hand-off of that layout, with
the views that ``make handoff-commit`` had copied, and ``make checks`` ran beside it.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 102 s
   PASS  clocks       19 of 19 items passed, 287 s
   PASS  drc          3 of 3 items passed, 1512 s
   FAIL  goals        3 of 4 items passed, 0 s
           fail die_area_um2: 3.3135e+06 (at most 3.3e+06)
   SIGNOFF FAIL gabbro_mrp (not signed off): 29 passed; failed: goals; not applicable: frozen, levels, faults, record

The floorplan stage sizes the die from the scan netlist's cell area, at 54% starting
utilization and 1.4:1, and the mended netlist (6,753 flip-flops, in chains of 844 or 845
against 826 or 827) took it one step up. The specification's goal fixes the outline of release
1.1 from RTL freeze, which the flow does not yet take. ``signoff/pending`` lists the miss.

``make checks`` passed 25 of 27:

.. code-block:: text

   FAIL func slow: clk_core insertion 2.983 ns, over 2.700
   FAIL func slow: clk_rmii insertion 3.085 ns, over 3.000
   FAIL shift slow: clk_core insertion 2.983 ns, over 2.700
   check-clocks-bad: FAIL, the registers' row did not pass beside the SRAM miss
   checks: failed: check-clocks check-clocks-bad
   checks: 25 passed, 2 failed

``check-clocks`` fails on insertion, which ``signoff/pending`` lists. ``check-clocks-bad``
took the verdict of the registers' row as the sign that their skew passed beside the SRAM
miss, and the insertion miss failed that row. It now reads the registers' skew column, and
on the same build it passed with all four of its bad inputs caught
(``check-clocks-bad: the registers' own skew passed beside the SRAM miss``).
``check-scan-final`` shifted every chain of the delivered netlist (``SCAN PASS 8 chains, 6775
bits compared at the outputs``), and ``check-power`` gave idle at 14.8% of full load.
``make check-manager-wait`` is not in ``make checks`` and fails, as above.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - This layout
   * - Setup, hold (ns)
     - +0.249, +0.052
     - +0.252, +0.073
   * - Power (mW), cell area (um2)
     - 29.294, 871,863
     - 30.456, 880,615
   * - Die (um)
     - 2148.48 by 1534.68
     - 2153.76 by 1538.46
   * - ``clk_core`` insertion and skew at slow (ns)
     - 2.595, 0.546 (registers alone)
     - 2.983, 0.553 (with the SRAM clock pins)
   * - ``clk_rmii`` insertion at slow (ns)
     - 2.924
     - 3.085
   * - Idle power
     - 13.7% (4.062 of 29.707 mW)
     - 14.8% (4.580 of 30.961 mW)

The clock tree came out later than in release 1.1. After routing the ``clk_core``
registers spread from 1.757 to 2.638 ns at slow, and the ECO's clock pass brings every gated
branch to a common arrival near the latest: 2.672 ns for the core branches and 2.762 ns for
the bridges, with 1 to 5 buffers each. Release 1.1's branches met at about 2.3 ns. The late
branches (``u_gate_port_rx_a``, ``u_gate_port_tx_a``) were not traced to their cause in
this run.

What failed or was not checked
------------------------------

- ``make check-manager-wait`` fails and stands in ``signoff/pending``. While port A's refused
  test frame waits for a descriptor, port B's test frame of the same round waits behind it in
  the frame builder, and at ``MRP_TEST_INTERVAL`` 2,048 with ``TEST_MAX`` 1 it returned after
  its round and opened the closed ring. A wait needs three MRP frames for one ring port within
  one frame time of that port, so it needs an interval under about 12,400 cycles.
- A client still drops a third MRP frame for one egress port that arrives before the port
  frees a descriptor. The interface's "Admission" states it, and no test covers it.
- Mutant 94 (``port_bridge.sv:375``, ``ce`` stuck at 0) survives the bench, as before.
- The layout was not made by one uninterrupted ``make signoff`` from a clean checkout. The
  stages ran by make in a clone, and the ports pass and what follows it by hand, as above.
