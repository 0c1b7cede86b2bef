Gated branches split at the SRAMs
=================================

Attempt D of run record "Leaf buffers moved to their registers" left 18 clock pins over
150 ps at the typical corner at the ECO's clock pass. Every one of them is a register on the
other side of an SRAM from its leaf buffer. No vertical wire crosses a macro, because the
SRAMs block Metal1 to Metal4 and Metal5 runs horizontally, so such a leaf net runs round the
end of the bank. A probe of the clock pass read one of them:

.. code-block:: text

   NET clknet_3_0__leaf_u_clocks.u_gate_port_rx_b.gclk_1 driver sg13g2_buf_16 slew_out 0.042
      learn_sa[89]            (693,960)  slew 0.088  arr 1.677
      u_fbuf.source_data[50]  (703,487)  slew 0.437  arr 1.872
      u_fbuf.source_data[49]  (711,483)  slew 0.437  arr 1.872
      lu_da[76]               (712,967)  slew 0.061  arr 1.663

Bank 2 lies between y = 525 and 910 um and x = 368 and 1,054 um. The extracted net holds
340 fF and 1.7 kOhm against about 100 fF for a leaf of the same load within one channel.
The leaf buffer's own edge is sharp (42 ps), so a larger buffer can't help. The same far
registers were also the latest ``clk_core`` registers at the slow corner (2.86 to 2.92 ns,
against a branch mean of 2.61 to 2.72 ns), so they set the insertion figure too.

The gates are split where their registers lie on both sides of a macro, in
``sink_clusters`` of ``flow/cts.tcl``, before the split by count and width. A gap between
two registers in y counts as crossing an SRAM where it spans over half of the macro's
height and the macro overlaps the group in x. Over half, because an SRAM's own clock pin,
a sink of the group below it, lies just inside the outline.

Attempts
--------

E. The split at the SRAMs for every gate but the MAC gates, on top of D. Port A's, port B's
   and the host's receive gates each gained a clone of 2 to 6 registers in the channel
   between the banks, the forward engine's gate a clone of 16, and the frame buffer's
   clones were regrouped (56 gates and clones against 48).
E2. As E, with the MAC gates split at the SRAMs too. The host MAC's receive gate became
    two: 80 registers below way 1 and 46 above it. Judged at the tree stage only.
E3. As E2, with a MAC gate also split at the widest gap of its registers where that gap is
    over 400 um. The host MAC's receive gate then has clones of 8 and 2 registers beside
    the database, about 900 um east of the rest (59 gates and clones). The receive MAC
    gates of ports A and B, whose widest gaps are 201 and 328 um, stay whole.

E ran from the stitched database of the release run through routing and the ECO's clock
pass at 4 threads. E2 and E3 ran the tree stage at 4 threads. Then E3 went into the flow
and ran as the release run of run record "Release run at the split tree".

Results
-------

Figures from the probe of run record "Leaf buffers moved to their registers" (every
``CLK`` pin at the typical corner, root gates' pins included) and from ``make check-clocks``
in func on the ECO's clock pass, extracted.

.. list-table::
   :header-rows: 1

   * - Clock pass of
     - ``CLK`` pins over 150 ps, typical
     - ``clk_core`` skew, slow / typical / fast
     - Latest register, ``clk_core`` / ``clk_rmii`` / ``clk_mii``, slow
     - Worst crossing skew, slow
   * - D
     - 18 (worst 437 ps)
     - 0.540 / 0.346 / 0.262 ns
     - 2.921 / 2.974 / 2.947 ns
     - 0.283 ns
   * - E
     - 3 (worst 186 ps)
     - 0.456 / 0.279 / 0.213 ns
     - 2.625 / 2.949 / 3.084 ns
     - 0.531 ns
   * - E3, release run
     - none
     - 0.441 / 0.317 / 0.257 ns
     - 2.627 / 2.947 / 2.810 ns
     - 0.370 ns

The three pins left in E are all on the host MAC's receive gate: ``crc[28]`` and
``crc[31]`` above way 1 (186 and 173 ps), hung on a leaf below it, and ``mac_rx_nbytes[5]``
beside the database (159 ps), 943 um from its leaf along the channel. The registers above
way 1 are also the latest ``clk_mii`` registers, which is why E misses 3.0 ns there.

At the tree stage, with placement parasitics, E2 and E3 gave the same ``clk_mii`` figures,
2.492 to 2.684 ns with skew 0.192 ns, against 2.493 to 2.929 ns and 0.436 ns for E, and the
host port's crossing skew fell from 0.671 to 0.406 ns. Every other clock was the same.
E3's release run met every func figure of ``make check-clocks`` at its clock pass, at every
corner, and left no ``CLK`` pin over 150 ps. The host MAC's receive registers, the latest
``clk_mii`` registers in E, came 0.27 ns earlier, and ``clk_mii`` skew fell to 0.076 ns.

What was learned
----------------

- The slow clock pins and the late registers were the same registers: those whose leaf
  runs round an SRAM. Taking them off those leaves brought the latest ``clk_core`` register
  from 2.921 to 2.625 ns at the clock pass, within the 2.7 ns target for the first time,
  and the branch targets came down with it (2.317 ns for the core's branches).
- The MAC gates' exclusion from the split was too wide. Their clones by count put the
  divided clocks later in attempt C, but a clone beside a group of registers across a
  macro or far along a channel does not.
