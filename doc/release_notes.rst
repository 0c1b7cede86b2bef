Gabbro-MRP release 1.0
======================

Release 1.0 is the first hand-off of Gabbro-MRP to chip integration.
It is **not signed off**: the whole sign-off run of the release gives the verdict in the
table below, and the items that stay open are listed with their figures and causes.

Contents
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - RTL, frozen, with ``QUEUE_DEPTH`` 21
     - ``rtl/``
   * - Self-checking testbench and reference model, 16 runs
     - ``tb/``, ``model/``, ``design.json``
   * - Formal proof of port B's word 3 hand-over
     - ``formal/``, ``make formal-word3``
   * - Constraints of the ``func`` and ``shift`` modes
     - ``constraints/``
   * - Flow from synthesis to GDS, with the ECO stage
     - ``flow/``, ``make signoff``
   * - Hand-off views: database, GDS, netlists, SPEF and SDC of each mode, LEF abstract and a
       timing model at each corner
     - ``make handoff``; the LEF and the three models are committed in ``views/``
   * - Sign-off configuration, the specification's limits and the open items
     - ``signoff/``
   * - Plan, interface, units, design review and integration notes
     - ``doc/``
   * - Run table and run records
     - ``runs/``

Changes since the first whole sign-off run
------------------------------------------

- The clock tree is built from the floorplan: root gates at their registers and cloned per
  region, dividers fed straight from a buffer at the entry, and every branch balanced on timed
  arrivals, first on the placement estimate and again on the extracted tree in the ECO stage
  (run record "Clock structure from the floorplan").
- Every stage reads wire parasitics fitted to the kit's extraction of this layout, so the
  global route estimate now reads within a few tens of picoseconds of the extracted worst
  slack (run record "Wire parasitics of the estimates").
- Antennas are repaired after detailed routing in the route and ECO stages, and the scan
  inputs have buffers at their pins.
- The ECO stage repairs both modes.
- The bench catches the survivors of a second mutant draw, fills all 128 cells, and covers
  each reset alone, together, at its minimum length, from a random start and in each cycle of
  a transfer between clocks.
- ``make handoff`` writes the hand-off views, ``make handoff-compare`` checks the timing
  models against the block, and ``make check-clock-pairs`` reports every pair of synchronous
  clocks at each corner in each mode.

Verdict and open items
----------------------

The release run (run record "Release run") ends with ``SIGNOFF FAIL``, not signed off.
Setup and hold pass in both modes at every corner, and so do antennas, DRC, LVS,
equivalence with the synthesized netlist and the RTL, IR drop, power, the bench, coverage
and mutants.
These stay open, each in ``signoff/pending`` with its figure:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Clock pin slew at the typical corner
     - 394 ps against 150 on 57 of 6,635 pins
     - leaf nets whose registers the placer spread wider than a leaf cluster
   * - Slew and capacitance
     - 1 pin at 611 fF against 600, 1 SRAM input at 0.381 ns against 0.380
     - the ECO's antenna diodes come after its repair
   * - Gate-level simulation of the reset runs
     - fails on the final netlist only
     - the bench checks ``irq`` across clock edges with ``scan_en`` high, which shifts the
       stitched chains
   * - Clock insertion at the slow corner
     - ``clk_core`` 2.977 ns in func and 3.172 ns in shift against 2.7, ``clk_mii`` 3.002 ns
       against 3.0
     - the far regions reach about 2.6 ns before balancing (*Gabbro-MRP plan*, "Clock tree")
   * - ``clk_core`` skew in shift at the slow corner
     - 0.619 ns against 0.6
     - the scan taps of the divided trees move in steps of one buffer

The committed views (``views/``) are those of the release run. The run itself compared the
views of the earlier layout and failed its rebuilt check, so the new views have not been
compared by a run yet.
The idle power is 14.9% of full load, within its 15% limit but close to it.
