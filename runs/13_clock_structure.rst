Clock structure from the floorplan
==================================

The first whole sign-off run (record 10) missed every clock target on the final
layout. Reading ``flow/cts.tcl`` and single clock paths of that tree gave the
causes:

- The root gates sat under the entry, so each gated net was a tree of its own
  across the die, and skew was then taken out by delay buffers at the leaves
  and by moving sinks onto taps. The leaf buffers drove long wires (521 ps of
  clock pin slew on port A's bridge) and the spread grew with the corner.
- The divider drove a 580 um wire to its multiplexer, which the tree builder
  had moved to the middle of its sinks, and the multiplexer drove another
  450 um to its root buffer. ``clk_rmii`` left the multiplexer at 1.87 ns, so
  the bridges were raised to the MACs' arrival (up to 3.24 ns).
- The tree builder's own latency balancing padded every gated branch of
  ``clk_core`` with chains of ``sg13g2_buf_16`` (up to nine on one path), to its
  estimate of the deepest branch, which came out 0.3 to 1.0 ns later than the
  deepest branch once timed.
- The lockup latches were not counted as sinks, and the SRAM and forwarded-clock
  taps went in after the balance and loaded the balanced nets.

Fix
---

The tree stage was rewritten (commit 46c8072). The dividers and the scan
multiplexers are fixed under the entry through the tree, the dividers take the
clock straight from the port, and a small buffer takes the dividers' own logic
off their outputs. Every root gate is placed at the median of its registers,
and a gate whose sinks spread over more than 700 um or number more than 600 is
cloned for each group (16 gates became 40). The tree builder runs with
``-balance_levels``, its delay buffers on ``clk_core`` are taken out, each root
buffer is moved to its driver and long wires get repeaters. The branches are
then balanced on timed arrivals, by ``sg13g2_buf_4`` chains ahead of each gate
or by an earlier trunk tap for a late one, to the 90th percentile of the core
branches, to the latest gated branch of each divided clock and of ``pclk``, and
the bridges 0.15 ns towards the divided clocks. The SRAM and forwarded-clock
taps go in before the balance. In shift, the divided and ``pclk`` trees hang
from scan-input taps that bring them to the core's arrival. The budget by level
is in *Gabbro-MRP plan*, "Clock tree".

The stage was judged on the stitched database at each step with
``make check-clocks CHECK_PARASITICS=estimate`` and single-path traces. Steps
that were tried and dropped:

.. list-table::
   :header-rows: 1

   * - Step
     - Result (slow, estimate)
     - Kept
   * - Macro clustering options of the tree builder
     - crash in the builder (ORD-2008)
     - no
   * - Long-wire repair every 400 um
     - 129 repeaters, every branch 0.3 ns later
     - no, 1,000 um
   * - All delay buffers out, divided trees too
     - MAC gates 3.1 ns, long unbuffered wires to the strips
     - no, ``clk_core`` only
   * - Leaf nets wider than 60, 150 or 300 um split behind a buffer
     - clock pin slew met (0 pins over 150 ps at typical), but skew 0.74 to
       0.91 ns, because the extra level reaches only part of each branch
     - no
   * - Gates cloned from 32 sinks on
     - skew 0.658 / 0.368 / 0.330 ns, 19 pins over 150 ps
     - no

Tree stage before and after
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Record 10 (final layout, extracted)
     - Tree stage, commit 46c8072 (estimate)
   * - ``clk_core`` skew, slow / typical / fast
     - 1.389 / 0.982 / 0.722 ns
     - 0.530 / 0.472 / 0.477 ns
   * - ``clk_core`` skew in shift, slow
     - 1.389 ns
     - 0.588 ns
   * - Latest ``clk_core`` register, slow
     - 3.744 ns
     - 2.914 ns
   * - Latest ``clk_rmii`` / ``clk_mii`` register, slow
     - 3.636 / 3.208 ns
     - 2.993 / 2.997 ns
   * - Crossing skew to ``clk_rmii`` / ``clk_mii``, slow
     - 0.762 / 0.392 ns
     - 0.312 / 0.424 ns
   * - ``pclk`` skew, slow
     - 0.588 ns
     - 0.149 ns
   * - Register clock pins over 150 ps at typical
     - 33
     - 84 (estimate)
   * - Setup WNS and hold after the stage's repair
     - 
     - +0.040 ns, +0.100 ns

Lines from the check on the tree stage:

.. code-block:: text

   func  slow clk_core registers    5890   2.384   2.914   0.530  insertion 2.700, skew 0.600 FAIL
   func  typ  clk_core registers    5890   1.646   2.118   0.472  insertion 2.700, skew 0.600 PASS
   func  fast clk_core registers    5890   1.164   1.641   0.477  insertion 2.700, skew 0.600 PASS
   shift slow clk_core registers    6633   2.384   2.972   0.588  insertion 2.700, skew 0.600 FAIL
   FAIL func slow: clk_core insertion 2.914 ns, over 2.700

What is left
------------

- The insertion target of ``clk_core`` (2.7 ns) is missed at the slow corner
  by about 0.2 ns. The budget shows that the registers of the far regions
  reach about 2.6 ns before any balancing, so the target can't be met with the
  common arrival that the skew target needs.
- Clock pin slew over 150 ps at the typical corner stays on the leaf nets of
  port A's transmit bridge, whose registers the placer spread over the east
  strip, and on nets that the long-wire repair left with spread loads. Splitting
  them cost more skew than the limit allows, as the table shows.
- The figures after routing and extraction are in the record of the whole
  sign-off run that follows.
