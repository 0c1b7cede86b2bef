Gabbro-MRP units
================

This page gives the signals between the units of Gabbro-MRP and what each one means.
The top level (``gabbro_mrp``) connects them, and every unit must keep to this page.
Behaviour seen at the pins is given in the interface specification.

Conventions
-----------

A pulse is high for exactly one cycle of its unit's clock.
A request is a level that is held, with its data stable, until the acknowledge or grant
pulse, and is dropped in the cycle after it.
Ports are numbered A = 0, B = 1, H = 2, and masks carry A in bit 0.
Every flip-flop has an asynchronous active-low reset.

Each unit with a root clock gate drives an enable (``en_*``) to ``u_clocks`` and receives
the gated clock.
The gate is a latch-based integrated clock gate, so an enable that is high during a cycle
passes the rising edge that ends that cycle.
An enable must therefore be high in every cycle at whose end a register of the unit can
change, and it is computed from the unit's requests and its own registers.
Clocks that are never gated are ``clk_core``, ``clk_rmii``, ``clk_mii`` and ``clk_apb``.

Transfers between clocks
------------------------

``ce_rmii`` is high during the ``clk_core`` cycle that ends with a rising edge of
``clk_rmii``, and ``ce_mii`` likewise for ``clk_mii``.
Both are registers in ``u_clocks``, decoded from the divider state.
Every ``clk_core`` register that reads a MAC output is enabled by the transfer enable of its
port, so it samples on the same edge on which the MAC's registers change.

Every ``clk_core`` register that drives a MAC input is enabled by ``load_rmii`` or
``load_mii`` instead.
These are high during the cycle that ends with the falling edge of the divided clock
(``load_rmii`` is the inverse of ``ce_rmii``, and ``load_mii`` is ``ce_rmii`` without
``ce_mii``).
Such a register never changes on an edge where the MAC's clock rises.
The MAC therefore takes the same value in the hardware and in a zero-delay simulation,
whichever order the simulator updates the divider and the ``clk_core`` registers in.
The timing paths are still ordinary single-cycle paths from one ``clk_core`` edge to the
next, because the timer does not know the enables.

MAC word interface
------------------

The MAC side (``rmii_mac``, ``mii_mac``) runs on the divided clock, and the bridge side
(``port_bridge``) on ``clk_core`` with the transfer enable.
All signals are registers at their source.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``rx_enable``
     - bridge
     - The database is ready. A frame whose preamble starts while it is low is ignored whole.
   * - ``rx_valid``
     - MAC
     - Pulse of one MAC cycle for each received word, FCS removed
   * - ``rx_word``
     - MAC
     - The word, frame byte 4N in bits 7:0
   * - ``rx_sof``, ``rx_eof``
     - MAC
     - First and last word of the frame, with ``rx_valid``
   * - ``rx_nbytes``
     - MAC
     - Valid bytes in the last word, 0 meaning 4
   * - ``rx_fcs_ok``, ``rx_er_seen``
     - MAC
     - Status with ``rx_eof``: the FCS matched, and the receive error input was high at some
       time from the first preamble symbol to the end of the frame
   * - ``rx_active``
     - MAC
     - High from the start frame delimiter to the end of the frame
   * - ``tx_valid``, ``tx_word``
     - bridge
     - The next word to send is present
   * - ``tx_last``, ``tx_nbytes``, ``tx_stomp``
     - bridge
     - With the last word: valid bytes (0 meaning 4), and append an inverted FCS
   * - ``tx_take``
     - MAC
     - Pulse of one MAC cycle: the MAC has loaded ``tx_word`` and its flags
   * - ``tx_busy``
     - MAC
     - High from the first preamble bit to the end of the interframe gap

The receive MAC holds the last four bytes in a delay line, so it releases a data byte only
when four more have arrived, and the last word leaves with the FCS result.
The transmit MAC starts a frame when it is idle, its gap has passed and ``tx_valid`` is high.
After ``tx_take`` the bridge presents the next word within 32 ``clk_core`` cycles.
If ``tx_valid`` is low when the MAC needs a word in the middle of a frame, the MAC ends the
frame with an inverted FCS.
The MAC appends the FCS, so the bridge passes only data bytes.

Lookup, priority and learning
-----------------------------

These run between each ``port_bridge`` and ``forward_engine``, one set of signals for each
port.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``lu_req``, ``lu_da``
     - bridge
     - Request, raised in the cycle after the bridge's word 1 register is loaded
   * - ``lu_ack``
     - engine
     - Pulse: the request is taken
   * - ``dec_valid``, ``dec_mask``, ``dec_class``
     - engine
     - Pulse with the registered destination mask and the frame class.
       This register is the forwarding decision.
   * - ``hdr_w3_valid``, ``hdr_w3``
     - bridge
     - Pulse with word 3 of the frame, after the decision
   * - ``prio_valid``, ``prio_high``
     - engine
     - Pulse in the next cycle: the frame goes to the high queue
   * - ``learn_req``, ``learn_sa``
     - bridge
     - Request at the end of an ordinary frame with a good FCS, no receive error and a legal
       length.
       The request and its address are held until taken, also while the next frame is
       received, and only the learn of a later frame replaces one that still waits.
       The engine takes it into the port's learn slot once the slot is free.
   * - ``learn_ack``
     - engine
     - Pulse: the request is taken. The engine checks the other learning conditions itself.

``dec_valid`` follows the bridge's word 1 register by at most 10 cycles when nothing else
uses the database.
The planned count is 7: request (1), hash and slot request (1), slot wait (at most 1),
SRAM read (1), read register (1), compare and select (1), mask register (1).

Database
--------

``forward_engine`` arbitrates the bridges and asks ``fdb`` for one lookup and one learn at a
time.
``fdb_lu_req`` with ``fdb_lu_address`` is granted by ``fdb_lu_grant``, and ``fdb_lu_valid``
returns ``fdb_lu_hit`` and ``fdb_lu_mask`` a fixed number of cycles later.
``fdb_learn_req`` with ``fdb_learn_address`` and ``fdb_learn_port`` is granted by
``fdb_learn_grant``.
The engine keeps each port's oldest waiting learn in a slot of its own, and the bridge holds
the port's next learn until that slot is free.
``order_port`` lists the waiting learns by port in the order that they were made, and the
slot of its head is the request to ``fdb``, so two learns of one address are applied in the
order of their frames' ends.
Learns made in the same cycle are counted one after the other, which the interface's
allowance of 16 cycles covers.
Learns that are not allowed (learning off, a disabled or blocked port, a group source) are
dropped at once.

The database starts no learn during a flush, and a flush has at most two passes, 1,024
cycles and one more for each lookup that it lets through.
The learns that waited through a flush are counted as held at ``flush_done``, and a flush
that is requested before they are applied discards them.
A learn therefore waits at most about 1,060 cycles: an operation in progress when the flush
is requested (7 cycles), the two passes with six lookups, and its own learn after those of
the other two ports made before it (7 cycles each).
A port's learns are made at least 554 cycles apart (64 bytes, one preamble dibit, the SFD
and a receive gap of 4 byte times), so no port ever has more than two learns waiting, which
its slot and its bridge hold.
A third learn of one port would replace the one in its bridge.

``fdb`` pulses ``learn_full`` when a row has no way left.

``flush_req`` is a pulse from the ring manager or the register file.
``flush_busy`` is high from a request to the end of the last pass, and ``flush_done`` pulses
then.
``static_req`` is a pulse with ``static_address``, ``static_mask`` and ``static_valid``.
``static_busy`` is high until it is done, and ``static_fail`` holds the result until the
next request.
``ready`` rises when the init pass after reset ends and stays high until the next reset.

An entry is laid out as follows.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 47:0
     - Address
   * - 50:48
     - Port mask
   * - 51
     - Static
   * - 52
     - Dynamic valid
   * - 55:53
     - Age
   * - 63:56
     - Zero

Ring manager
------------

The ring manager sends frames through the frame buffer as a fourth writer.
It raises ``rm_tx_req`` with ``rm_tx_mask`` (bit 0 port A, bit 1 port B) when a frame is
ready, and holds the frame's fields until the end.
It asks only for ports whose bit of ``rm_tx_room`` is set, which is the high queue's
``room_high`` (fewer than ``QUEUE_DEPTH`` descriptors used).
The frame buffer takes a cell, which may come from the MRP reserve, and reads the 15 words
of the 60-byte frame by driving ``rm_tx_index`` from 0 to 14.
``rm_tx_word`` is a combinational function of ``rm_tx_index`` in the same cycle.
It then puts a descriptor in the high queue of each port in the mask and pulses
``rm_tx_done``.
The ring manager drops ``rm_tx_req`` in the next cycle.
A port writer can take the last descriptor between the room check and admission, because
port writers go first.
A frame that then finds no free cell, or no free high-queue descriptor on a port in its mask,
is refused with a pulse on ``rm_tx_refused``.
The ring manager drops ``rm_tx_req`` in the next cycle, and the frame stays due on its ports
and is asked for again with the next room check, after any frame due on the other port.

Bridges A and B show every received frame to the ring manager, whatever its class.
``ring_rx_valid`` pulses for each word from the bridge's word register, with
``ring_rx_index`` (the word number, held at 511 past it) and ``ring_rx_word``.
``ring_rx_end`` pulses at the end of the frame, at the same time as or after its last word,
with ``ring_rx_good``: the FCS is good, there was no receive error and the length is 64 to
1,522 bytes.
``ring_blocked`` has bit 0 for port A and bit 1 for port B.

Statistics events
-----------------

``st_rx_frame`` pulses at the end of every good frame with its length in ``st_rx_octets``
(FCS included).
``st_rx_error`` pulses at the end of every bad frame, and ``st_rx_drop`` for every frame
dropped by admission and every MRP frame cut at 128 bytes.
``st_tx_frame`` pulses at the end of every sent frame with its length in ``st_tx_octets``.
The ring counters (``cnt_*``) and ``learn_full`` pulse once for each count.
The register file reads a counter by pulsing ``st_read`` with ``st_addr`` (the counter's
offset from 0x100, divided by 4), and ``st_rdata`` is valid in the next cycle.

Register access
---------------

The core side of ``apb_bridge`` pulses ``reg_access`` with ``reg_write``, ``reg_addr``
(word address) and ``reg_wdata`` once for each APB access.
The register file answers with a pulse on ``reg_resp``, with ``reg_rdata`` and ``reg_err``,
within four cycles.
It sets ``reg_err`` for every access except a read of ``STATUS`` while ``ready`` is low.
``irq_core`` is the interrupt level in the ``clk_core`` domain.

Memory wrappers
---------------

``sram_sp_512x64`` (ports ``clk``, ``men``, ``wen``, ``ren``, ``addr``, ``din``, ``bm``,
``dout``) holds ``RM_IHPSG13_1P_512x64_c2_bm_bist`` as ``u_mem``.
``sram_dp_1024x32`` (ports ``clk``, ``wr_en``, ``wr_addr``, ``wr_data``, ``rd_en``,
``rd_addr``, ``rd_data``) holds ``RM_IHPSG13_2P_1024x32_c2_bm_bist`` as ``u_mem``,
writing on port A and reading on port B.
The BIST inputs are tied off and ``A_DLY`` and ``B_DLY`` are tied to 1.
Read data is captured in a register next to the ``DOUT`` pins with no logic in between.

The database ways are ``u_fdb.u_way0`` to ``u_way3`` and the frame buffer banks
``u_fbuf.u_bank0`` to ``u_bank3``.
Bank ``cell[1:0]`` holds a cell, at row ``{cell[6:2], word[4:0]}``.

Clock and gate cells
--------------------

``clock_gate`` (ports ``clk``, ``enable``, ``test_enable``, ``gclk``) holds
``sg13g2_slgcp_1`` as ``u_cell``.
``clock_mux`` (ports ``clk0``, ``clk1``, ``select``, ``clk_out``) holds ``sg13g2_mux2_2`` as
``u_cell``.
``sync_2ff`` (ports ``clk``, ``rst_n``, ``d``, ``q``) holds two flip-flops named
``stage1`` and ``stage2``.
In ``u_clocks``, the clock multiplexers are ``u_mux_rmii``, ``u_mux_mii`` and ``u_mux_apb``,
the dividers are the registers ``div2`` and ``div4``, and each gate is ``u_gate_`` followed
by the name of its gated clock without ``gclk_``.
