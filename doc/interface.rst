Gabbro-MRP interface
====================

Gabbro-MRP is a three-port ring switch for IEC 62439-2 (Media Redundancy Protocol) networks.
Two ring ports (A and B) use RMII at 100 Mbit/s, and a host port (H) connects to the
application CPU's MAC over MII, with this block on the PHY side.
Frames are switched cut-through through one shared frame buffer.
A hardware ring manager runs the manager or the client role of the protocol.
This page gives everything that you can see at the ports and registers, and it is the
reference for the testbench.

Port numbers are A = 0, B = 1 and H = 2.
A port mask has bit 0 for A, bit 1 for B and bit 2 for H.
A MAC address is a 48-bit number whose bits 47:40 are the first byte on the wire.
Its group bit is bit 40.
Frame byte 0 is the first byte of the destination address, and frame word N holds frame
bytes 4N to 4N+3.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 100 MHz (25 MHz in scan shift)
   * - ``por_n``
     - in
     - 1
     - async
     - Power-on reset, active low
   * - ``rst_n``
     - in
     - 1
     - async
     - Switch reset, active low
   * - ``rmii_a_ref_clk``
     - out
     - 1
     -
     - 50 MHz reference clock for the port A PHY
   * - ``rmii_a_rxd``
     - in
     - 2
     - rmii_a_ref_clk
     - Receive data
   * - ``rmii_a_crs_dv``
     - in
     - 1
     - rmii_a_ref_clk
     - Carrier sense and receive data valid
   * - ``rmii_a_rx_er``
     - in
     - 1
     - rmii_a_ref_clk
     - Receive error
   * - ``rmii_a_txd``
     - out
     - 2
     - rmii_a_ref_clk
     - Transmit data
   * - ``rmii_a_tx_en``
     - out
     - 1
     - rmii_a_ref_clk
     - Transmit enable
   * - ``rmii_b_*``
     - as port A
     -
     - rmii_b_ref_clk
     - Ring port B
   * - ``mii_tx_clk``, ``mii_rx_clk``
     - out
     - 1
     -
     - 25 MHz clocks for the CPU's MAC
   * - ``mii_txd``
     - in
     - 4
     - mii_tx_clk
     - Frames from the CPU
   * - ``mii_tx_en``, ``mii_tx_er``
     - in
     - 1
     - mii_tx_clk
     - Transmit enable and error from the CPU
   * - ``mii_rxd``
     - out
     - 4
     - mii_rx_clk
     - Frames to the CPU
   * - ``mii_rx_dv``, ``mii_rx_er``
     - out
     - 1
     - mii_rx_clk
     - Data valid and error to the CPU
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 40 MHz, asynchronous to ``clk_core``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - pclk
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - Byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - Read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - pclk
     - APB response
   * - ``irq``
     - out
     - 1
     - pclk
     - Interrupt request, active high, level
   * - ``scan_mode``, ``scan_en``
     - in
     - 1
     - clk_core
     - Scan test mode and shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - clk_core
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - clk_core
     - Scan chain outputs

Clocks
------

The block divides ``clk_core`` by 2 for the ring MACs and by 4 for the host MAC.
After ``por_n`` is released, both divided clocks rise together on the same ``clk_core``
edge, and their edges stay aligned to ``clk_core`` from then on.
The divided clocks are forwarded to the PHYs and the CPU's MAC on ``rmii_a_ref_clk``,
``rmii_b_ref_clk``, ``mii_tx_clk`` and ``mii_rx_clk``.
They keep running through ``rst_n`` and ``presetn``, and stop low while ``por_n`` is low.
A forwarded clock never has a high or low phase shorter than its nominal half period
(10 ns for the RMII clocks and 20 ns for the MII clocks), except the phase in which ``por_n``
is asserted, which can end early.
The PHYs and the CPU's MAC are held in reset whenever ``por_n`` is low.

Resets
------

Each reset is asserted asynchronously and released synchronously in every domain that it
clears.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
     - Effect seen at the ports
   * - ``por_n``
     - 16 ``clk_core`` cycles
     - Everything, the clock dividers included
     - The forwarded clocks stop low. All outputs go to their idle values.
   * - ``rst_n``
     - 16 ``clk_core`` cycles
     - The core, both MAC domains and the database (by the init pass that follows)
     - Frames being received or sent are cut off (``tx_en`` and ``rx_dv`` fall at once).
       APB accesses end with ``apb_pslverr``, except one that the core had answered before
       the reset, which can still end with that response.
   * - ``presetn``
     - 4 ``pclk`` cycles
     - The APB bridge
     - An access in progress is lost. A register write that had already been passed to
       the core is either done or not. Switching is not affected.

The 16-cycle minimum of ``rst_n`` and ``por_n`` covers two ``clk_mii`` periods and three
``pclk`` periods, so the pclk side of the bridge sees the core reset before it ends.
``presetn`` needs only the pclk domain's two-stage synchronizer and one cycle more.
A reset that is asserted during a word transfer between ``clk_core`` and a divided clock
clears both ends of the transfer, because ``rst_n`` clears both domains.

After ``rst_n`` or ``por_n`` is released, the database is cleared by an init pass.
``STATUS.READY`` rises no later than 600 ``clk_core`` cycles after the release.
Until then, a frame whose preamble starts is ignored whole and not counted, and every APB
access except a read of ``STATUS`` ends with ``apb_pslverr``.
A frame whose preamble starts in the first cycle after ``READY`` is received normally.
A read of ``STATUS`` that starts within 4 ``pclk`` cycles of the release of ``rst_n`` or
``por_n`` can still end with ``apb_pslverr``.

Line interfaces
---------------

RMII follows the RMII Consortium specification (revision 1.2) at 100 Mbit/s.
Receive data is sampled on the rising edge of the port's reference clock, and transmit data
changes on it.
Each byte is sent as four dibits, least significant dibit first, with ``rxd[0]`` and
``txd[0]`` carrying the lower bit.
The PHY must hold ``crs_dv`` high from the first preamble dibit to the last data dibit.
The receive MAC accepts a frame when it sees at least one preamble dibit (``01``) and then
the start frame delimiter (``11`` as the last dibit of 0xD5).

MII follows IEEE 802.3 clause 22 at 100 Mbit/s.
The CPU's MAC drives ``mii_txd``, ``mii_tx_en`` and ``mii_tx_er`` from ``mii_tx_clk``.
The block drives ``mii_rxd``, ``mii_rx_dv`` and ``mii_rx_er`` from ``mii_rx_clk``.
Nibbles go least significant first.

Every transmitted frame has seven preamble bytes (0x55) and the start frame delimiter
(0xD5), and the transmitter leaves at least 12 byte times between frames.
The receive MACs take frames separated by gaps of 4 byte times or more.
``mii_rx_er`` is driven low.

Frames
------

A frame's length counts from the first destination address byte to the last FCS byte.
A legal frame is 64 to 1,522 bytes long and carries a good FCS.
The receive MAC checks and removes the FCS, and the transmit MAC appends a new one.

Frames are switched cut-through.
Transmission starts as soon as the forwarding decision is made, before the frame is fully
received, whenever the egress port is idle.
If a frame turns out bad after its decision, because its FCS is wrong, ``rx_er`` or
``mii_tx_er`` was asserted at any time from its first preamble symbol to its end, or it is
shorter than 64 bytes, it is sent to its end with an inverted FCS, whether its transmission
has started or not.
A frame of over 1,522 bytes is stored and sent only up to byte 1,517 (its first 1,518
bytes), and then ended with an inverted FCS.
A frame shorter than 12 bytes makes no decision and is discarded.
In every such case the receive error counter of the ingress port counts the frame.

Forwarding
----------

Classes
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Destination address
     - Class
   * - 01-15-4E-00-00-01
     - MRP test (``MRP_Test``)
   * - 01-15-4E-00-00-02
     - MRP control (``MRP_TopologyChange``)
   * - any other
     - ordinary

With the ring role off (``CTRL.ROLE`` = 0), MRP frames are ordinary group frames.

Destination mask
~~~~~~~~~~~~~~~~

For an ordinary frame, the destination address is looked up in the database.
A hit gives the entry's port mask.
A miss, or a group address without an entry, gives all ports (flooding).
The ingress port, disabled ports (``CTRL.PORT_EN``) and a blocked ring port are then removed.
A frame received on a disabled port or on a blocked ring port gets an empty mask.

For an MRP frame on a ring client, the mask is the other ring port, whether it is blocked
or not.
On a manager the mask is empty, since the ring manager consumes every MRP frame.
MRP frames received on the host port get an empty mask when a ring role is set.

A port that ``CTRL.PORT_EN`` disables gets no frame decided after the change, MRP frames
included, and a client forwards no MRP frame received on it.
The manager makes no MRP frame for it after the change, except the test frame of a round that
began before the change.
Frames already queued for it, and MRP frames that the manager made before the change, are
still sent.
The ring manager still acts on the MRP frames that it receives.

Priority
~~~~~~~~

Each egress port has a high and a low queue of ``QUEUE_DEPTH`` (21) descriptors and always
sends from the high queue first.
MRP frames go to the high queue.
An ordinary frame with a VLAN tag (bytes 12 and 13 equal to 0x8100) goes to the high queue
when its priority code point (bits 7:5 of byte 14) is 4 or more, and to the low queue
otherwise.
An untagged frame goes to the low queue.
The queue is chosen when word 3 has been received.
An egress port that is idle, with both queues empty, starts the frame at once at the
decision.

Admission
~~~~~~~~~

The frame buffer holds 128 cells of 128 bytes.
Eight cells, shared by both ring ports, and two high-queue descriptors on each ring port are
kept for MRP frames, received or generated, so ordinary frames get at most ``QUEUE_DEPTH`` - 2
high-queue descriptors on ports A and B.
An ordinary frame is admitted at its decision only when all of the following hold, and is
otherwise dropped whole:

* The free cells, less the cells committed to frames still being received, are at least
  12 more than the MRP reserve.
  An admitted ordinary frame commits 12 cells, and its unused commitment is released at its
  end.
* Every egress port in the mask holds fewer than 48 cells.
* Both queues of every egress port in the mask have a descriptor that is not yet reserved.
  The frame reserves one in each and releases the unused one when its priority is known.

A descriptor is freed when its frame starts to be sent.
An MRP frame needs one cell and one high-queue descriptor on its egress port, and may use the
reserve.
The ring manager makes a frame for a ring port only once that port has a free high-queue
descriptor, and a frame due on one port does not hold up those due on the other.
The topology change frame goes to each ring port as it has one.
A frame that the ring manager makes waits until it finds a cell as well.
A ring port that waits for a descriptor keeps the topology change frames of up to three ring
changes due, and one test frame for all the rounds that begin meanwhile, which carries the
sequence number of the latest.
A received MRP frame that finds none is dropped.
A client therefore forwards two MRP frames that arrive for one egress port before the port
frees a descriptor, and drops a third.
A dropped frame is counted in ``RX_DROPS`` of its ingress port and sets ``IRQ_STATUS.DROP``.
A frame with an empty mask is received and counted but not stored past its end.

A forwarded MRP frame longer than 128 bytes is sent only up to byte 127, or up to its last
byte before the FCS, and then ended with an inverted FCS.
It is counted in ``RX_DROPS`` and sets ``IRQ_STATUS.DROP``.

Learning
~~~~~~~~

The source address of a frame is learned at the end of the frame when all of the following
hold: the FCS is good, ``rx_er`` was never asserted, the length is legal, the ingress port is
enabled and not blocked, the frame is ordinary, the source address's group bit is 0, and
``CTRL.LEARN_EN`` is 1.
Without contention, a learn is seen by every lookup made 40 or more cycles after the last bit
of its frame at the pins.

Database
--------

The filtering database holds 512 rows of four ways.
The row of an address ``a`` is

``a[8:0] ^ a[17:9] ^ a[26:18] ^ a[35:27] ^ a[44:36] ^ {6'b0, a[47:45]}``

An entry holds the address, a port mask, a static bit, a dynamic valid bit and a three-bit age.
An address is held by at most one way.

Learning an address that is present as a dynamic entry sets its port and clears its age.
A static entry is never changed by learning.
A new address takes the lowest empty way of its row.
When all four ways hold entries, the address is not learned, and ``LEARN_FULL`` counts it.

Aging starts a sweep of all rows every ``AGE_PERIOD`` cycles while ``CTRL.AGE_EN`` is 1.
A sweep clears the dynamic valid bit of entries whose age is 7 and increments the age of the
other dynamic entries.
A sweep that is due while one is running starts when that one ends.
An entry that is not refreshed is therefore removed by the eighth sweep after its last
refresh.

A flush clears every dynamic entry and leaves the static ones.
It is started by writing ``FLUSH``, by a topology change on a manager, or by a received
topology change frame on a client.
It ends with ``IRQ_STATUS.FLUSH_DONE``, at most 1,040 ``clk_core`` cycles after its trigger
(the APB write's access phase, or the last bit of the topology change frame at the pins),
when nothing else uses the database.

Static entries are written through ``STATIC_LO``, ``STATIC_HI`` and ``STATIC_CMD``.
A static write to an address that is present replaces that entry.
Otherwise it takes the lowest empty way, else the lowest dynamic way.
If all four ways are static, the write fails and sets ``STATUS.STATIC_FAIL``.
Writing with ``VALID`` = 0 removes the static entry of that address.

Ring manager
------------

The ring role is set by ``CTRL.ROLE``: 0 off, 1 client, 2 manager (3 acts as 0).
Port A is the primary ring port and port B the secondary.

MRP frames
~~~~~~~~~~

Both frames are 60 bytes before the FCS, with zero padding after the end TLV.
Multi-byte fields are sent most significant byte first.

.. list-table:: MRP_Test (destination 01-15-4E-00-00-01)
   :header-rows: 1

   * - Bytes
     - Field
     - Value sent
   * - 0 to 5
     - Destination
     - 01-15-4E-00-00-01
   * - 6 to 11
     - Source
     - ``MAC_HI``, ``MAC_LO``
   * - 12, 13
     - EtherType
     - 0x88E3
   * - 14, 15
     - Version
     - 0x0001
   * - 16, 17
     - TLV type and length
     - 0x02, 0x12
   * - 18, 19
     - Priority
     - ``MRP_CFG.PRIO``
   * - 20 to 25
     - Manager address
     - as bytes 6 to 11
   * - 26, 27
     - Port role
     - 0 on port A, 1 on port B
   * - 28, 29
     - Ring state
     - 1 closed, 0 open
   * - 30, 31
     - Transitions
     - ``RING_OPENS`` bits 15:0
   * - 32 to 35
     - Timestamp
     - sequence number, zero-extended
   * - 36, 37
     - TLV type and length
     - 0x01, 0x12
   * - 38, 39
     - Sequence number
     - increments by one for every test round
   * - 40 to 55
     - Domain UUID
     - all ones
   * - 56, 57
     - End TLV
     - 0x00, 0x00

.. list-table:: MRP_TopologyChange (destination 01-15-4E-00-00-02)
   :header-rows: 1

   * - Bytes
     - Field
     - Value sent
   * - 0 to 15
     - as ``MRP_Test``
     - destination ends in 0x02
   * - 16, 17
     - TLV type and length
     - 0x03, 0x0A
   * - 18, 19
     - Priority
     - ``MRP_CFG.PRIO``
   * - 20 to 25
     - Manager address
     - as bytes 6 to 11
   * - 26, 27
     - Interval
     - 0
   * - 28, 29
     - TLV type and length
     - 0x01, 0x12
   * - 30, 31
     - Sequence number
     - that of the last test frames made before it
   * - 32 to 47
     - Domain UUID
     - all ones
   * - 48, 49
     - End TLV
     - 0x00, 0x00

A received MRP frame is acted upon only when its FCS is good, it is 64 to 128 bytes long,
bytes 12 and 13 are 0x88E3, and byte 16 is 0x02 for a test frame or 0x03 for a topology change
frame.
A test frame returns only with the manager's own address in bytes 20 to 25, byte 26 equal to 0
and byte 27 equal to the role of the port that sent it.
No other field is checked.

Manager
~~~~~~~

Every ``MRP_TEST_INTERVAL`` cycles the manager sends one test frame on port A and one on
port B, in the high queues.
A ring port whose high queue stays full for longer than an interval gets fewer, as
"Admission" states.
Setting ``CTRL.ROLE`` to 2 starts the first test round at once, and no loss is counted before it.
The sequence number is 1 in the first round after ``rst_n`` and continues across role
changes.
A test frame received on the other ring port within the interval returns that port's frame.
At the end of each interval, a port whose frame did not return adds one to its loss counter
(``TEST_LOSS_A`` or ``TEST_LOSS_B``).

After reset the ring is open and port B forwards.
The ring closes when a test frame returns.
Port B is then blocked, ``STATUS.RING_CLOSED`` and ``IRQ_STATUS.RING_CLOSED`` are set,
one topology change frame is sent on each ring port, and the database is flushed.
The ring opens when ``MRP_CFG.TEST_MAX`` intervals in a row end with neither frame returned.
A ``TEST_MAX`` of 0 acts as 1.
Port B then forwards again, ``IRQ_STATUS.RING_OPEN`` is set, ``RING_OPENS`` counts, topology
change frames are sent on both ring ports, and the database is flushed.
A blocked port B receives and sends MRP frames only, but frames already queued for it when it
is blocked are still sent.
Leaving the manager role unblocks port B and clears ``STATUS.RING_CLOSED``, with no interrupt,
count, topology change frame or flush.

Client
~~~~~~

A client forwards MRP frames between the ring ports.
When it receives a topology change frame, it forwards it, counts it in ``TC_RX``, sets
``IRQ_STATUS.TC_RX`` and flushes its database.
A client blocks no port.

Registers
---------

Registers are 32 bits wide at word addresses.
Unused bits read 0, and writes to them are ignored.
A read of an unlisted address returns 0.
Counters are 32 bits wide, wrap, and are cleared by ``rst_n``.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4D52_5001
     -
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0000_0307
     - [2:0] ``PORT_EN`` (A, B, H); [5:4] ``ROLE``; [8] ``LEARN_EN``; [9] ``AGE_EN``
   * - 0x008
     - ``STATUS``
     - RO
     - 0x0080_0000
     - [0] ``READY``; [1] ``RING_CLOSED``; [2] ``A_BLOCKED``; [3] ``B_BLOCKED``;
       [4] ``FLUSH_BUSY``; [5] ``STATIC_BUSY``; [6] ``STATIC_FAIL``;
       [23:16] ``FREE_CELLS``
   * - 0x00C
     - ``IRQ_STATUS``
     - W1C
     - 0
     - [0] ``RING_OPEN``; [1] ``RING_CLOSED``; [2] ``FLUSH_DONE``; [3] ``TC_RX``; [4] ``DROP``
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - 0
     - as ``IRQ_STATUS``
   * - 0x014
     - ``FLUSH``
     - WO
     -
     - [0] 1 starts a flush
   * - 0x018
     - ``AGE_PERIOD``
     - RW
     - 0xFF78_4B80
     - [31:0] cycles between sweeps, at least 2,048
   * - 0x01C
     - ``MRP_TEST_INTERVAL``
     - RW
     - 0x001E_8480
     - [23:0] cycles between test rounds, at least 2,048
   * - 0x020
     - ``MRP_CFG``
     - RW
     - 0x8000_0003
     - [3:0] ``TEST_MAX``; [31:16] ``PRIO``
   * - 0x024
     - ``MAC_LO``
     - RW
     - 0
     - address bits 31:0
   * - 0x028
     - ``MAC_HI``
     - RW
     - 0
     - [15:0] address bits 47:32
   * - 0x030
     - ``STATIC_LO``
     - RW
     - 0
     - address bits 31:0
   * - 0x034
     - ``STATIC_HI``
     - RW
     - 0
     - [15:0] address bits 47:32; [18:16] port mask; [24] ``VALID``
   * - 0x038
     - ``STATIC_CMD``
     - WO
     -
     - [0] 1 writes the entry in ``STATIC_LO`` and ``STATIC_HI``.
       Write it only while ``STATUS.STATIC_BUSY`` is 0.
       ``STATIC_LO`` and ``STATIC_HI`` can be written at any time, because the command takes
       their values when it is written
   * - 0x100 + 0x20 p
     - ``RX_FRAMES``
     - RO
     - 0
     - good frames received on port p
   * - 0x104 + 0x20 p
     - ``RX_OCTETS``
     - RO
     - 0
     - their bytes, destination through FCS
   * - 0x108 + 0x20 p
     - ``RX_ERRORS``
     - RO
     - 0
     - frames with a bad FCS, ``rx_er``, or an illegal length
   * - 0x10C + 0x20 p
     - ``RX_DROPS``
     - RO
     - 0
     - frames dropped by admission, and MRP frames cut at 128 bytes
   * - 0x110 + 0x20 p
     - ``TX_FRAMES``
     - RO
     - 0
     - frames sent, stomped ones included
   * - 0x114 + 0x20 p
     - ``TX_OCTETS``
     - RO
     - 0
     - their bytes, destination through FCS
   * - 0x160
     - ``TEST_TX``
     - RO
     - 0
     - test frames sent, both ports
   * - 0x164
     - ``TEST_LOSS_A``
     - RO
     - 0
     - rounds whose port A frame did not return
   * - 0x168
     - ``TEST_LOSS_B``
     - RO
     - 0
     - rounds whose port B frame did not return
   * - 0x16C
     - ``TC_TX``
     - RO
     - 0
     - topology change frames sent, both ports
   * - 0x170
     - ``TC_RX``
     - RO
     - 0
     - topology change frames received
   * - 0x174
     - ``RING_OPENS``
     - RO
     - 0
     - changes from closed to open
   * - 0x178
     - ``LEARN_FULL``
     - RO
     - 0
     - learns refused because their row was full, one for each frame

``irq`` is high while any bit is set in both ``IRQ_STATUS`` and ``IRQ_ENABLE``.
``AGE_PERIOD`` resets to about 42.9 s, so that entries age out after about 300 s, and
``MRP_TEST_INTERVAL`` to 20 ms.
Values below 2,048 in either act as 2,048.
A new ``MRP_TEST_INTERVAL`` applies from the next round.
The sweep timer runs whether ``CTRL.AGE_EN`` is set or not, and a new ``AGE_PERIOD`` applies to
the period in progress.

APB
~~~

The bridge follows AMBA APB (protocol version 2) with wait states.
Every access to the core is passed by a four-phase handshake, so ``apb_pready`` stays low
for several ``pclk`` cycles.
Accesses that meet a reset of the core or the init pass after it end with ``apb_pslverr``, as
given in "Resets".

Latencies
---------

The forwarding decision is the registered destination mask, counted from the
``clk_core`` register in the port bridge that receives word 1.
It takes at most 10 cycles without contention.
You measure it at the pins as the time from the ``clk_core`` edge that samples the last
dibit or nibble of frame byte 7 at the receive pins, to the ``clk_core`` edge that launches
the first preamble dibit or nibble at the transmit pins of an idle egress port with empty
queues, less the fixed latencies below.
The figure includes the wait for the next edge of the egress port's divided clock, up to
1 cycle on ports A and B and up to 3 on port H.

.. list-table::
   :header-rows: 1

   * - Latency
     - Port
     - Cycles
   * - Receive, last bit of byte 7 to the word 1 register
     - A, B
     - ``L_RX_RMII`` = 38
   * - Receive
     - H
     - ``L_RX_MII`` = 44
   * - Transmit, decision register to the first preamble bit at the pins, at the best phase
       of the divided clock
     - A, B
     - ``L_TX_RMII`` = 8
   * - Transmit
     - H
     - ``L_TX_MII`` = 10

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Learn and aging on one row
     - Both are applied, one after the other, in either order
   * - Learn and flush
     - A learn that waits when a flush starts, or is made while it runs, is applied after the
       flush.
       A learn that has waited through one flush and still waits when the next flush starts is
       discarded, because that flush clears every entry learned before it
   * - Static write and learn of one address
     - Both are applied in either order. The static entry stays static
   * - Lookup and learn of one address
     - The lookup sees the entry before or after the learn
   * - Two writers enqueueing on one queue in the same cycle
     - Both are enqueued, in either order
   * - A flush requested during a flush
     - A request during the first pass adds a second full pass, and a request during the
       second pass joins it. A flush has at most two passes
   * - APB write to ``IRQ_STATUS`` and a hardware event on the same bit
     - The bit stays set
   * - APB write to ``CTRL`` during a frame
     - The new value applies to decisions made after the write
   * - Two ports learning one address
     - The learn of the frame that ends later at the pins, counting its port's receive
       latency (``L_RX_RMII`` or ``L_RX_MII``), wins.
       Ends less than 16 cycles apart may be taken in either order
   * - ``rst_n`` during a word transfer between clocks
     - Both ends are cleared. The frame is lost and not counted

Scan
----

In scan shift mode (``scan_mode`` = 1, ``scan_en`` = 1) every flip-flop is clocked by
``clk_core`` with every clock gate open, and resets are taken from ``rst_n`` and ``presetn``
directly.
There are eight chains from ``scan_in[i]`` to ``scan_out[i]``.
In functional mode both inputs are 0, and ``scan_out`` shows the last flip-flop of each chain
and has no function.
