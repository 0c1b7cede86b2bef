ECO closure on the release layout
=================================

The release run left four misses that the ECO stage can reach: one pin over capacitance,
one SRAM input over its slew limit, clock skew in shift at the slow corner, and clock pin
slew at the typical corner. Each change below was tried on the release run's own
databases (``10_final`` and the ECO passes of commit e160a8f) by running one ECO pass
with the changed script and judging its output. Only the changes that helped were kept.

Slew and capacitance
--------------------

``place18179/X`` drives three ``mux4`` inputs 1,150 um away through a detoured route of
539 fF (nominal), which is 611 fF at the slow corner. The func pass of the ECO did run
``repair_design`` with a 25% capacitance margin, yet left the net alone. The repair judges
a net by its own wire estimate, and that estimate reads this wire as short. The SRAM input
``u_fbuf.u_bank1.u_mem/A_DIN[15]`` is driven by a ``buf_16`` whose wire alone sets the
slew at the pin.

The shift and func passes now read the timer's own slew and capacitance report on the
extracted parasitics after ``repair_design``. For every pin within a tenth of its limit,
the driver is sized up, or a buffer is placed at the load where the driver has no larger
size. On the release layout's func pass:

.. code-block:: text

   Before the func ECO: WNS -0.632 ns, hold -0.105 ns, 11 pins near a slew or capacitance limit
   Near limit at u_fbuf.u_bank1.u_mem/A_DIN[15] (0.3849 against 0.3800): driver place14154 (sg13g2_buf_16) has no larger size, buffered at the pin
   Near limit at place18179/X (0.6121 against 0.6000): driver place18179 sized from sg13g2_buf_2 to sg13g2_buf_4
   ...
   ECO: 26 cells added, 81 nets to reroute

``signoff run --only electrical`` on that pass's database then passed every item (20 of
20 but for the stale pending row).

The reset test on the final netlist
-----------------------------------

The bench's scan-mode reset test held ``scan_en`` high across ``clk_core`` edges, which
shifts the stitched chains in the netlist. With ``scan_en`` low, ``signoff run --only
gatesim`` on the release layout passed 24 of 24, and ``--only bench,coverage,mutants``
on the RTL passed with unchanged figures.

Clock skew in shift
-------------------

In shift the divided and ``pclk`` trees hang from the scan inputs of their multiplexers.
The clock pass padded those inputs from func arrivals read before its own gate edits, so
``clk_mii`` ended 0.17 ns later in shift than in func. Moving that step into the shift
pass, on arrivals read in shift, brought each tree's mean within 0.04 to 0.13 ns of the
core target, but skew in shift stayed over the limit:

.. code-block:: text

   shift slow clk_core registers   6633   2.563   3.195   0.632  insertion 2.700, skew 0.600 FAIL
   shift slow   under clk_mii tree  222   2.753   3.195   0.442

The window of ``clk_mii`` is lopsided. Two registers of the host MAC
(``u_mac_h.u_receive.error_seen`` at 3.195 ns and ``u_mac_h.rx_er_seen`` at 3.066 ns)
hang from long-wire repeaters 0.3 ns after the rest of their tree, which ends at
2.896 ns. The shift pass now centres each tree's window on the core registers' window
(lockup latches left out, since the timer reads their rising clock up to 0.3 ns early).
Each pad buffer moved its tree by 0.15 to 0.16 ns once routed, against the nominal
0.12 ns. On the same clock pass's database:

.. code-block:: text

   Branch u_clocks.u_mux_rmii.u_cell in shift, window centre: mean 2.391 ns, target 2.768 ns, added 3 buffers
   Branch u_clocks.u_mux_mii.u_cell in shift, window centre: mean 2.647 ns, target 2.768 ns, added 1 buffers
   Branch u_clocks.u_mux_apb.u_cell in shift, window centre: mean 2.378 ns, target 2.768 ns, added 3 buffers

   shift slow clk_core registers   6633   2.562   3.039   0.477  insertion 2.700, skew 0.600 FAIL
   shift slow   under clk_mii tree  222   2.596   3.039   0.442

Skew in shift is 0.477 ns, and only the insertion target fails there. The same two host
MAC registers set the latest ``clk_mii`` register in func (3.012 ns against 3.0).

Clock pin slew at the typical corner
------------------------------------

The pins over 150 ps sit on leaf nets whose few registers lie far apart: one leaf of
port A's transmit gate drives five registers at x = 333 um and one at x = 1,462 um from
x = 1,068 um (0.35 pF of wire). The tree stage had tried splitting every wide leaf net
(run record "Clock structure from the floorplan"). Two further attempts split only the
pins that were slow on the extracted route, in the clock pass:

.. list-table::
   :header-rows: 1

   * - Clock pass
     - Register pins over 150 ps, typical
     - ``clk_core`` skew, slow
     - Latest register, slow
   * - Without splits
     - 57 (worst 394 ps) on the release run's final layout
     - 0.416 ns
     - 2.976 ns
   * - Pins over 170 ps at slow moved to a ``buf_8`` beside them, on the leaf net (21 buffers)
     - 0
     - 0.687 ns
     - 3.254 ns
   * - The same, with the buffer on the leaf driver's input
     - 3 (worst 191 ps)
     - 0.654 ns
     - 3.206 ns

Both variants meet the slew limit, or nearly, and break the skew limit, because the far
registers were already the late end of their branches. Neither is kept, and clock pin
slew stays open.
