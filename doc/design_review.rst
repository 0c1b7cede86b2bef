Gabbro-MRP design review
========================

The plan was reviewed against the specification before any design work, by working concrete
cases through it: area and pins against the floorplan, timing budgets across the clock
boundaries and corners, the clock and power plans, and the switch's own hazards.
A second review followed once the admission, gating and learning rules were written.
Only faults shown with a failing case are listed.
Every fix is in *Gabbro-MRP plan* or *Gabbro-MRP interface*, and no limit of the specification
was eased.

Bench runs are named by their plusargs, and every one named here passes on the RTL
(``signoff run signoff/gabbro_mrp.toml --only design,bench``).
An item marked open has not been run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The queue comes from the VLAN priority in word 3 or 4, 64 or 96 cycles after the
       destination, so waiting for it breaks the 10-cycle decision, and enqueueing early puts
       a priority 6 frame behind up to 16 full-size low-priority frames.
     - serious
     - The decision is the registered destination mask (6 cycles). The descriptor waits in
       the pending slot until the priority is known, and an idle port with empty queues
       starts at once. MRP frames are classed by destination.
     - Bench run ``test=latency``: ``decision_cycles`` is 8, and priority 6 frames and MRP
       frames behind a queue of low-priority frames leave first.
   * - R2
     - The database SRAMs start with any contents, so a frame just after reset hits a
       garbage static entry, and rows of four garbage static ways never learn.
     - serious
     - An init pass writes zeros to every row after each core reset. ``STATUS.READY`` rises
       within 600 cycles, and no port takes a frame before it.
     - Bench runs ``test=resets`` (one from random and one from all-ones variables and SRAM
       contents) and ``test=apb``, with a frame in the first cycle after ``READY``, on the RTL,
       and every run on the synthesized and final netlists from random and all-ones starts
       (sign-off's gate simulation in the first whole run).
   * - R3
     - A 2:1 overload of full-size frames takes all 128 cells, so test frames find no cell,
       the manager counts losses and opens a closed ring into a loop.
     - serious
     - Eight cells for both ring ports and two high-queue descriptors per ring port are kept
       for MRP frames. The ring manager makes a frame for a ring port only once the port
       has a free descriptor, so that a frame due on one port does not hold up the other,
       and a frame that it made waits for its cell. A waiting port keeps the topology
       change frames of up to three ring changes due.
       Ordinary frames are admitted only above that reserve and below 48 cells per egress
       port.
     - Bench run ``test=overload``: a manager with flooding, then three streams of 1,518-byte
       frames, loses no test frame and counts its drops. Bench run ``test=manager``: a ring
       opening behind port A's full high queue, and a closing behind two long frames there,
       at ``MRP_CFG.TEST_MAX`` 1, in which port B's test frames leave with their rounds.
       ``make check-builder``: ring changes and rounds while one ring port waits.
   * - R4
     - Clearing the dividers with ``rst_n`` cuts a forwarded clock phase to a few ns and then
       stops the clock while the PHYs and the CPU's MAC run on.
     - serious
     - The dividers are reset by ``por_n`` alone and run through ``rst_n``. The transfer
       enables are decoded from the divider state.
     - ``make check-clock-phase``: ``rst_n`` at 17 positions over the four divider phases
       leaves every forwarded phase at 10 or 20 ns, on the RTL and on the final
       layout's netlist (``make check-clock-phase-netlist``). Both fail when the
       dividers take ``rst_n`` (``make check-clock-phase-bad`` and
       ``make check-clock-phase-netlist-bad``).
   * - R5
     - Learning at header time learns from frames later found bad, and on a blocked port, so
       a manager learns a station on port B from the long-way broadcast and drops the host's
       replies to it.
     - serious
     - The source is learned at the end of the frame, only with a good FCS, no receive error,
       a legal length, a forwarding port and an ordinary frame.
     - Bench run ``test=manager`` (a broadcast on both ring ports with B blocked, then the
       host's answers leave on A) and ``test=database`` (bad frames teach nothing).
   * - R6
     - A frame with an empty mask (the manager's own returning test frame) keeps its cells,
       so at a 20 ms interval the pool is gone after about 1.3 s of idle.
     - serious
     - Each cell has a reference count. The writer holds one until the end of the frame, the
       decision adds one per destination, and the cell is freed at zero.
     - Bench run ``test=idle`` reads ``FREE_CELLS`` before and after the idle window, and
       ``test=errors``, ``test=overload`` and ``test=random`` end every drop case with all 128
       cells free. The idle window holds two test intervals, not 200.
   * - R7
     - With the bridges, forward engine, ring manager and APB side ungated, about 1,250
       flip-flops run in idle (about 4.4 mW), which puts idle near 44% of full load.
     - serious
     - Root gates for each bridge half, the forward engine, the frame builder and the APB
       registers. Always-on logic within about 300 flip-flops, listed in the plan.
     - Always-on count at synthesis: 98 flip-flops (``make synth``). On the routed layout
       idle takes 12.3% of full load in standard cells, 3.84 mW against 31.09 mW at the
       typical corner (``make check-power``).
   * - R8
     - The first floorplan does not route. Nothing crosses an SRAM below Metal5, and a 40 um
       channel has no rows for the capture registers and about 190 tracks for about 200
       wires.
     - serious
     - Channels of at least 120 um with at least 80 um of rows. Each way is compared in its
       channel, so only hit, port and age bits leave it.
     - Global route without overflow, with its congestion map. The placement estimate fell
       from 8,632 to 216 overflow (run record "First placement of the full netlist"), and the
       routed layout's global route ends with none after the Metal3 and Metal5 reserves were
       lowered (run records of the clock tree and route stages).
   * - R9
     - The cell area of 0.6 mm2 assumed 17% flip-flops. About 7,000 flip-flops give 0.71 to
       0.79 mm2, which would start the drawn core at 66 to 73%.
     - serious
     - Core sized from 0.75 mm2 (estimate) to 54%, rederived from the first synthesis, with
       a budget for the north centre.
     - The floorplan check reads 53.9% after scan insertion (``make ci``).
   * - R10
     - Counted from the first bit of a received topology change, the flush takes about 1,045
       cycles against 1,040, because receiving the frame takes 512.
     - moderate
     - The trigger is the last bit of a topology change frame with a good FCS, or the APB
       write. The flush itself takes about 520 cycles.
     - Bench run ``test=flush``: 525 cycles from the APB write and 532 from the topology
       change frame.
   * - S1
     - Ordinary frames admitted without enough free cells run out of cells part way, are cut
       off, and use up the MRP reserve on the way.
     - serious
     - Each ordinary frame commits 12 cells at admission, and its unused cells are released
       at its end (*Gabbro-MRP interface*, "Admission").
     - Bench run ``test=overload``: flooding fills the queues, then three streams of
       1,518-byte frames. Every admitted frame is sent whole and no test frame is lost.
   * - S2
     - Admission ignores full descriptor queues, so a frame admitted to a full queue has no
       descriptor when its priority is known and its cells are never freed.
     - serious
     - Admission reserves a descriptor in both queues of each egress port, and the unused one
       is released when the priority is known.
     - Bench run ``test=errors``: B and H fill A's low queue with 64-byte frames, later
       frames are dropped whole and counted, and ``FREE_CELLS`` is back at 128.
   * - S3
     - Gating ``pclk`` with ``apb_psel`` stops the ``irq`` synchronizer and the return phase
       of the handshake between accesses, so ``irq`` never rises without APB traffic.
     - serious
     - Only the APB address and data registers are gated. The handshake, its synchronizers
       and the ``irq`` path run on the ungated ``pclk``.
     - Bench run ``test=manager``: the ring breaks and ``irq`` rises with no APB access.
       ``test=apb`` covers the interrupt register and line.
   * - S4
     - A source address with its group bit set is learned, so one bad frame from
       FF-FF-FF-FF-FF-FF sends every later broadcast to that port only.
     - serious
     - Learning requires the group bit of the source to be 0 (*Gabbro-MRP interface*,
       "Learning").
     - Bench run ``test=database``: frames with group sources teach nothing.

Reset cases
-----------

The bench applies every reset in each of the cases below, and every case passes on the RTL
(``signoff run signoff/gabbro_mrp.toml --only design,bench``).
Each reset is held for exactly its minimum length from *Gabbro-MRP interface*, section
"Resets": 16 ``clk_core`` cycles for ``rst_n`` and ``por_n``, and 4 ``pclk`` cycles for
``presetn``.
Run ``test=resets`` starts from zeros with noise on every input, and
``test=resets,seed=5,each_reset`` from random variables and SRAM contents.

.. list-table::
   :header-rows: 1
   :widths: 19 27 27 27

   * - Case
     - ``rst_n``
     - ``presetn``
     - ``por_n``
   * - Alone in mid-traffic
     - ``test=resets``: frames on all three ports are cut off at once
     - ``test=resets``: frames on all three ports and a register write in progress
     - ``test=resets``: frames are cut off and the forwarded clocks stop low
   * - At the minimum length
     - every case in this table
     - every case in this table
     - every case in this table
   * - All three together
     - ``test=resets`` in mid-traffic, and the power-on of every other run
     - as ``rst_n``
     - as ``rst_n``
   * - From a random start
     - ``test=resets,seed=5,each_reset``: alone, second, with the forwarded clocks
       checked through it
     - ``test=resets,seed=5,each_reset``: alone, first after the random start
     - ``test=resets,seed=5,each_reset``: alone, third
   * - In each cycle of a transfer between clocks
     - ``test=resets``: 8 offsets into a frame, at all four ``clk_mii`` phases and so both
       ``clk_rmii`` phases
     - ``test=resets``: in each of 8 ``pclk`` cycles from the setup phase of a register
       write through its handshake, and the write is either done or lost
     - ``test=resets``: 4 offsets into a frame, at all four ``clk_mii`` phases
   * - Access in the first cycle after the release
     - ``test=resets`` and ``test=apb``: an APB read set up in the first ``pclk`` cycle
       ends with ``apb_pslverr``, and a frame started in the first ``clk_rmii`` cycle is
       ignored
     - ``test=resets``: an ``ID`` read set up in the first ``pclk`` cycle after each of
       the 8 resets returns its value
     - as ``rst_n``, in ``test=resets``
   * - In scan mode
     - ``test=resets``: the transmit enables fall at once
     - ``test=resets``: ``irq`` falls at once and is back 3 ``clk_core`` cycles after the
       release
     - ``test=resets``: no output changes

Word 3 hand-over of port B
--------------------------

A bridge passes word 3 to the forward engine in the first cycle after its receive
register takes it, and the condition also requires that the MAC is not handing over a word
in that cycle (``ce && mac_rx_valid``).
With that term removed in port B's bridge, every bench run still passes (mutant 94 of the
default draw of ``signoff run signoff/gabbro_mrp.toml --only mutants``).
The term can't matter, because the decision comes within about 20 cycles of word 1 and word 3
comes at least 40 cycles after word 1.
``make formal-word3`` proves this in three parts with SymbiYosys and ``abc pdr``, and fails when
any part fails, is undecided or runs out of its 30 minutes.
The results below are from that target.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - Proof
     - Property
     - Result
   * - ``formal/database_lookup.sby``
     - The database grants a lookup request within 2 cycles while it is ready, returns the
       result exactly 3 cycles after the grant, and keeps ``ready`` high until the core reset.
       The reset unit, clock unit with its root gates and the database are the RTL, with free
       requests and free data from the ways.
     - proved, under 1 s
   * - ``formal/decision_latency.sby``
     - Every bridge waits fewer than 24 cycles for its decision.
       The forward engine is the RTL, with its root gate open, and the database keeps the
       timing above.
       Each bridge is reduced to its lookup request and decision wait, and word 1 comes in any
       cycle once the database is ready, at most once in 32 cycles per port.
     - proved, 43 s
   * - ``formal/word3_handover.sby``
     - Port B never holds word 3 unpassed, decided and in a frame, in a cycle in which its
       MAC hands over a word.
       The reset unit, clock unit with its root gates, RMII MAC and bridge are the RTL, driven
       from free line, reset and forward engine inputs, with decisions within 24 cycles.
     - proved, 23 s
   * - ``make formal-word3-bad``
     - A latency bound of 8 cycles, and decisions allowed 80 cycles in the hand-over proof,
       must both fail.
     - both fail: the latency proof at step 12, and the hand-over proof after about
       13 minutes with a frame whose word 3 is its last, followed at once by a short frame
       whose first word arrives while the late decision is taken

Note that the two kit cells of the clock unit are given behavioural models in
``formal/cells.sv``, and that the forward engine's root gate is left open in the latency proof.
The mutant stays in the draw, where it is counted as a survivor.
