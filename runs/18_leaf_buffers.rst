Leaf buffers moved to their registers
=====================================

The clock pins over 150 ps at the typical corner sit on leaf nets of the tree builder whose
buffer is hundreds of microns from its registers. On the release layout, for example,
``clkbuf_4_12__f_u_clocks.u_gate_port_tx_a.gclk`` sits at (1,048, 434) um and drives five
registers at x = 331 to 364 um and two at x = 1,807 um. The builder keeps its buffers off
the macros, and many leaf buffers end up on the far side of an SRAM from registers in a
channel (the host MAC's receive leaves at y = 967 to 986 um, below way 1, with their
registers at y = 1,228 to 1,296 um, in the database channel). Port A's transmit gate has
111 registers at both ends of the die, and all 16 of its leaf buffers near the middle.

Earlier attempts split these nets behind another buffer, which adds a level to part of a
branch (run records "Clock structure from the floorplan" and "ECO closure on the release
layout"). Four more were tried here in the clock tree stage, without another level. Each
ran from the release run's stitched database through routing and the ECO's clock pass, in
a checkout of its own, at 4, 6 or 8 threads, so its routes are not those that an 8-thread
release run would give. None is kept, and the flow of the release run is unchanged, because
the last of them came too late for a release run of its own.

Attempts
--------

A. Each leaf buffer more than 150 um from the median of its registers moves there with its
   dummy loads (133 of 1,248 leaves), and a register still more than 150 um from its leaf
   goes to the nearest leaf of the same gate if that halves the distance (56).
B. As A, but a buffer moves only if its input wire grows by at most 150 um (21 leaves
   moved, 127 registers on a nearer leaf).
C. As B, with the root gates cloned from 64 registers on instead of 128, so that the
   transmit gates of the three bridges and the receive gates of the three MACs were each
   split in two (13 leaves moved, 94 registers on a nearer leaf).
D. As B, with every root gate of ``clk_core`` under 128 registers whose registers span
   more than 700 um split at the widest gap between them along the longer side, until
   each group is within 700 um. Port A's transmit gate became three (11 registers in the
   west, 81 in the east strip, 19 in the horizontal band), and port B's and the host's
   transmit gates two each. The MACs' gates stay whole, because a clone of a divided
   clock's gate set that domain's target 0.8 ns later in a first try (3.660 ns). 15 leaves
   moved and 79 registers went to a nearer leaf.

In attempt A the routing stage stopped at its bar after three repair rounds on global
route (WNS -1.262, -0.356 and -0.684 ns, hold -0.354 ns in the last). Repair rounds that
went on up to six, while the timing was outside the bars, reached WNS 0.000 ns and hold
-0.003 ns in the fifth. Attempts B and C used the same loop. That loop is not in the flow
either, since it goes with the attempts.

Results
-------

All figures are from the ECO's clock pass (``11_eco_clock.odb``) with extracted parasitics,
from ``make check-clocks`` in func and a probe that reads every ``CLK`` pin at the typical
corner. The probe counts the root gates' ``CLK`` pins as well as the registers', so its
figures are not the sign-off command's, which counts 57 on the release layout.

.. list-table::
   :header-rows: 1

   * - Clock pass of
     - ``CLK`` pins over 150 ps, typical
     - ``clk_core`` skew, slow / typical / fast
     - Latest register, ``clk_core`` / ``clk_mii``, slow
     - Worst crossing skew, slow
   * - Release run
     - 56 (worst 537 ps, a gate)
     - 0.435 / 0.425 / 0.415 ns
     - 2.985 / 3.011 ns
     - 0.322 ns
   * - A
     - 4 (worst 311 ps)
     - 0.852 / 0.698 / 0.617 ns
     - 3.179 / 2.686 ns
     - 0.660 ns
   * - B
     - 62 (worst 431 ps)
     - 0.584 / 0.385 / 0.299 ns
     - 2.856 / 2.898 ns
     - 0.309 ns
   * - C
     - 20 (worst 426 ps)
     - 0.664 / 0.485 / 0.375 ns
     - 3.512 / 2.792 ns
     - 0.620 ns
   * - D
     - 18 (worst 437 ps)
     - 0.540 / 0.346 / 0.262 ns
     - 2.921 / 2.947 ns
     - 0.283 ns

What was learned
----------------

- Moving the leaves takes the slow edges away, but the long wire then sits on the leaf
  buffer's input. In attempt A the moved leaves of port A's transmit gate came out
  0.25 to 0.3 ns after the rest of the branch (3.15 to 3.18 ns), and skew broke at every
  corner.
- Keeping the input wires short (B) keeps skew within the limit and brings the latest
  ``clk_core`` register down by 0.13 ns and ``clk_mii`` under 3.0 ns, but hanging registers
  on the nearer leaves loads some leaves with long wires again, so slew is not better.
- Cloning the gates (C) splits them by count along the longer side, not by where the
  registers lie, so port A's seven registers at x = 330 um stay with a clone placed at
  x = 1,571 um. The latest registers came out at 3.512 ns (``clk_core``) and 3.674 ns
  (``clk_rmii``), and both crossings broke the skew limit.
- Splitting the small gates where their registers part (D) gives the best clock of all
  the attempts at the clock pass: skew within the limit at every corner, the crossings at
  most 0.283 ns, both divided clocks under 3.0 ns (``clk_rmii`` 2.974 ns) and 18 pins over
  150 ps. These are on leaves of the bridges' receive gates and of one frame buffer gate
  whose buffers sit about 450 um from their registers, across bank 2 and bank 3, with no
  sibling nearer (worst 437 ps at ``u_fbuf.source_data[49]``). ``clk_core`` still reaches
  2.921 ns.
  Its route stage met the bars after three rounds (WNS -0.056 ns, hold +0.086 ns). It was
  judged at the clock pass only, not through the shift, func and closing passes or
  sign-off, and it is the candidate for the next release run.
- The cause that is left is placement. Port A's transmit bridge and the host's transmit MAC
  sit in the east strip with a few of their registers in the west, and the receive
  bridges' frame buffer registers sit across the banks from the rest of their branch. A
  placement region for each bridge half near its pins is the attempt after D. It changes
  placement and timing everywhere, so it needs its own closure runs.
