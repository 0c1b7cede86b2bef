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
- The ECO stage sizes up the drivers of pins near a slew or capacitance limit on the
  extracted route, centres the divided and ``pclk`` trees on the core's window of arrivals
  in shift, reroutes the SRAM and port nets that the detailed router misreads, ends with a
  closing func pass, and retries a pass at half the threads when the router stops (run
  records "ECO closure on the release layout" and "Second release run").
- The bench's scan-mode reset test holds ``scan_en`` low, so that the stitched chains keep
  their state in the netlist.
- The forwarded-clock phase simulation also runs on the netlist of the final layout
  (``make check-clock-phase-netlist``).

Verdict and open items
----------------------

The release run, one uninterrupted ``make signoff`` from a clean checkout of commit 4570e20
(run record "Release run at the final flow"), ends with ``SIGNOFF OPEN``, not signed off:
28 checks pass and clock pin slew is open. Its final database is the same as the second
release run's, to the checksum, and ``make checks`` on it passes 21 of 22.
Setup and hold pass in both modes at every corner, and so do slew and capacitance,
antennas, DRC, LVS, equivalence with the synthesized netlist and the RTL, IR drop, power,
the bench on the RTL and on both netlists, coverage and mutants.
These stay open, each in ``signoff/pending`` with its figure:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Clock pin slew at the typical corner
     - 393 ps against 150 on 57 of 6,635 pins
     - leaf buffers that the tree builder left far from their registers, and transmit gates
       whose registers the placer spread across the die; ten attempts broke the skew
       limit or left pins over, and the best, which left 18 at the ECO's clock pass, came
       too late for a release run (run record "Leaf buffers moved to their registers")
   * - Clock insertion at the slow corner
     - ``clk_core`` 2.981 ns in func and 3.040 ns in shift against 2.7, ``clk_mii``
       3.010 ns against 3.0
     - the far regions reach about 2.6 ns before balancing (*Gabbro-MRP plan*, "Clock
       tree"), and two host MAC registers sit behind long-wire repeaters

The committed views (``views/``) are those of the release layout, and the release run's
rebuilt check passed with them.
The idle power is 14.9% of full load, within its 15% limit but close to it.
