Wire parasitics of the estimates
================================

Every stage up to routing times the design on estimated wires, and the routed
layout of run 9 came out 2.0 ns worse at the slow corner once extracted
(WNS -2.029 ns, TNS -434.950 ns). The estimates took their resistance and
capacitance per micron from the platform's ``setRC.tcl``, a correlation made
on other designs. On this layout the kit's extraction (OpenRCX with
``IHP_rcx_patterns.rules``) gives Metal5 nearly three times the platform's
capacitance and Metal3 a fifth more. It gives Metal2 and Metal3 a sixth and a
third of the platform's resistance, Metal4 and Metal5 about two thirds, and
each via 20 ohm where the platform has 2 ohm. The global route estimate put
nets over 150 fF at 0.54 of their extracted capacitance, so weak drivers on
them looked fast until the extraction.

The new file ``flow/parasitics.tcl`` holds values fitted on the ECO stage's
layout (``build/gabbro_mrp/final.odb``) against its slow extraction
(``build/checks/layout/parasitics/final/slow.spef``, written by
``scripts/extract_corners.tcl``). The kit's rules are nominal only, and the
typical and fast files differ from the slow one in the ``*C_UNIT`` line alone,
so the file scales capacitance by 0.8929 for the typical corner and 0.7857 for
the fast one and keeps resistance. Every stage of the flow reads it in place of
the platform's file since commit 46c8072, so placement, the clock tree and the
repairs at global route work on these values.

Method
------

``make calibrate`` reads every routed signal and clock net (43,777) and sums its
length on each metal and its vias from the wire shapes. Each net's total
capacitance, coupling included in full, and its total resistance come from the
SPEF. Per-layer values are then fitted by least squares over all nets.

The routed wires give the kit's physical values, but they are not what the
estimates need. The global route estimate draws a net from gcell centre to
gcell centre, and it gives Metal2 895,321 um where the router laid 684,213 um,
and 450,175 vias against 357,565.
The script therefore traces the estimates' own lengths: it runs
``estimate_parasitics -global_routing`` once for each metal and once for the
vias with unit values there and zero elsewhere, and
``estimate_parasitics -placement`` once with a unit ``set_wire_rc``. The values
written are fitted on those lengths. Metal1, TopVia1 and TopVia2 carry no routed
wire and keep the platform's values.

.. list-table:: Resistance in ohm per micron (per via for vias), capacitance in fF per micron at the slow corner
   :header-rows: 1

   * - Layer
     - R platform
     - R routed
     - R written
     - C platform
     - C routed, signal / clock
     - C written
   * - Metal1
     - 8.546
     - no wire
     - 8.546
     - 0.000
     - no wire
     - 0.000
   * - Metal2
     - 2.535
     - 0.437
     - 0.468
     - 0.169
     - 0.155 / 0.157
     - 0.137
   * - Metal3
     - 1.543
     - 0.440
     - 0.525
     - 0.183
     - 0.225 / 0.221
     - 0.223
   * - Metal4
     - 0.631
     - 0.435
     - 0.405
     - 0.166
     - 0.168 / 0.136
     - 0.162
   * - Metal5
     - 0.684
     - 0.440
     - 0.628
     - 0.086
     - 0.248 / 0.229
     - 0.248
   * - Via1 to Via4
     - 2.0
     - 20.1
     - 15.4
     -
     -
     -
   * - Placement, signal
     - 2.073
     -
     - 1.388
     - 0.173
     -
     - 0.242
   * - Placement, clock
     - 2.486
     -
     - 1.500
     - 0.145
     -
     - 0.233

``set_layer_rc`` takes no clock option, so signal and clock nets share the
per-layer values. The clock nets' own fit is within 2% of the signal nets' on
Metal2 and Metal3, and 19% and 8% lower on Metal4 and Metal5.

.. code-block:: text

   Global route estimate over extracted capacitance, summed over the nets in each range
   Extracted      Nets  Platform Calibrated
   0-10 fF       28563     1.189     1.179
   10-50 fF      12254     0.945     1.024
   50-150 fF      2101     0.709     1.010
   over 150 fF     859     0.544     0.969

Correlation
-----------

``make parasitics-correlation`` times ``final.odb`` in func mode at the slow
corner, with ``constraints/func.sdc`` read on the built tree, in five sessions:
the extracted SPEF as the reference, and each estimate with each set of values.
The routed database keeps the global route guides of all 43,777 routed nets, so
the global route estimate is made from them without routing again. The 100
setup endpoints with the least extracted slack are compared.

.. list-table:: Estimated minus extracted slack over the worst 100 endpoints, ns
   :header-rows: 1

   * - Parasitics
     - WNS
     - Mean
     - Mean absolute
     - Range
   * - Extracted
     - -0.144
     -
     -
     -
   * - Global route, platform
     - +0.096
     - +0.785
     - 0.790
     - -0.096 to +2.071
   * - Global route, calibrated
     - -0.547
     - -0.192
     - 0.240
     - -0.657 to +0.378
   * - Placement, platform
     - +0.671
     - +1.321
     - 1.321
     - +0.485 to +1.807
   * - Placement, calibrated
     - -0.721
     - -0.061
     - 0.292
     - -0.935 to +0.604

The calibrated global route estimate now errs to the pessimistic side. Over
the 79 frame buffer endpoints among the 100 it reads 0.143 ns low on average,
where the platform's values read 0.774 ns high. The largest misses are six
statistics counter bits (``u_stats.port_count``), 0.61 to 0.66 ns low, whose
paths run through about 20 short nets each.

The target fails when a session stops or an input is missing, and when the mean
difference of the calibrated global route estimate exceeds ``PARASITICS_LIMIT``
(0.2 ns). With a layout that does not exist it printed:

.. code-block:: text

   FAIL build/h4/bad/correlation/calibrated_global_route.txt: session wrote nothing
   Parasitics correlation failed: 5 faults
   make: *** [flow/calibrate.mk:30: parasitics-correlation] Error 1

To repeat both steps in a folder of your own, run
``make calibrate PARASITICS_DIR=build/<folder>`` and then
``make parasitics-correlation PARASITICS_DIR=build/<folder>``. The layout and
its extraction default to those of the layout checks (``CHECK_LAYOUT``), and
neither target starts the flow or the extraction.

What is left
------------

- Short nets stay about 18% heavy in the global route estimate (nets under
  10 fF) because of its gcell-centre geometry, which no per-layer value removes.
  The per-endpoint difference is therefore 0.24 ns on average and up to
  0.66 ns, and only the mean is within 0.2 ns. A trial of ``make calibrate``
  that weighted each net by the inverse of its extracted capacitance gave, in
  ``make parasitics-correlation``, a mean difference of +0.113 ns
  and a mean absolute difference of 0.186 ns, but read the frame buffer
  channel optimistic by up to 0.726 ns (``u_fbuf.entry_link[11]``), so it was
  not kept.
- The values are fitted on the same layout that they are compared on. The
  first route with them (``make signoff`` at commit bc53ada) read setup WNS
  -0.113 ns and TNS -0.378 ns at global route after repair, and -0.144 ns and
  -0.754 ns on the extracted layout (``Report 10_final func slow``), so the
  estimate came within 0.03 ns of the extraction at the worst endpoint, where
  the route of record 07 had read 2.0 ns too good.
- Only setup at the slow corner was compared. Hold, the fast corner and the
  shift mode were not, and the corner scales rest on the SPEF headers.
- Nine pins have no global route in the final database's guides, and the
  estimate takes their nets in part.
- The placement estimate was compared on the ECO's placement, not on the
  placement stage's, and reads 0.935 ns pessimistic at its worst endpoint.
