=========================
Ramie-XSW specification
=========================

Ramie-XSW is the USB4 transport-layer switch of a dock router. It moves
packets among eight adapters through per-path virtual output queues, one
8x8 crossbar and one output buffer per egress adapter. It is built in ASAP7
for a 850 MHz core clock (``clk``, 1.176 ns) and a 100 MHz configuration
ring clock (``ring_clk``) that is asynchronous to it.

The design has two levels. Four identical hardened partitions
(``port_pair``, instances ``u_pair0`` to ``u_pair3``) each serve one USB4
lane adapter (side ``lane``) and one protocol adapter (side ``proto``). The
top (``ramie_xsw``) holds the allocator, the per-path credit counters, the
crossbar and the egress buffers in a spine east of the partitions.

What you see at the ports and registers, including every case where two
requests meet on one resource, is specified in the Ramie-XSW interface
specification. This document gives the design behind it.

Adapters
========

Adapter index ``a`` is served by partition ``a/2``, on side ``lane`` when
``a`` is even and ``proto`` when it is odd.

.. list-table::
   :header-rows: 1

   * - Index
     - Top prefix
     - Adapter
     - Kind
     - Partition
     - Side
   * - 0
     - ``up``
     - USB4 upstream lane
     - lane
     - ``u_pair0``
     - ``lane``
   * - 1
     - ``pcie``
     - PCIe
     - protocol
     - ``u_pair0``
     - ``proto``
   * - 2
     - ``dn1``
     - USB4 downstream lane 1
     - lane
     - ``u_pair1``
     - ``lane``
   * - 3
     - ``usb3``
     - USB3
     - protocol
     - ``u_pair1``
     - ``proto``
   * - 4
     - ``dn2``
     - USB4 downstream lane 2
     - lane
     - ``u_pair2``
     - ``lane``
   * - 5
     - ``dp1``
     - DisplayPort 1
     - protocol
     - ``u_pair2``
     - ``proto``
   * - 6
     - ``dn3``
     - USB4 downstream lane 3
     - lane
     - ``u_pair3``
     - ``lane``
   * - 7
     - ``dp2``
     - DisplayPort 2
     - protocol
     - ``u_pair3``
     - ``proto``

A path is one ingress adapter and one of its ``PATH_SLOTS`` slots. Path
number ``p`` is ``{ingress adapter[2:0], slot[SLOT_W-1:0]}``, so the switch
has 64 paths (0 to 63). The HopID table entry, the reverse map and the
register addresses keep a 5-bit slot field, and a slot from ``PATH_SLOTS``
up is refused with ERROR on the ring. The package ``ramie_pkg`` holds every
size. No instance overrides a parameter.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Value
     - Meaning
   * - ``PATH_SLOTS``
     - 8
     - path slots per ingress adapter (8 to 24 allowed, set at first
       synthesis, see section Size)
   * - ``SLOT_W``, ``PATH_W``
     - 3, 6
     - ``$clog2(PATH_SLOTS)`` and ``3 + SLOT_W``
   * - ``BEAT_W``
     - 128
     - beat width
   * - ``HOPID_W``
     - 6
     - stored HopID width (HopIDs 0 to 63)
   * - ``BLOCKS``, ``BLOCK_W``
     - 128, 7
     - 64-byte blocks of queue memory per adapter
   * - ``BEATS_W``
     - 5
     - beat count of a packet (1 to 17)
   * - ``PRIORITY_W``, ``WEIGHT_W``
     - 3, 8
     - path priority and weight
   * - ``CREDIT_W``
     - 6
     - path credit counter
   * - ``EGRESS_SKID``
     - 8
     - beats in the partition's egress skid buffer
   * - ``EGRESS_BUFFER_BEATS``
     - 512
     - beats in each egress buffer at the top
   * - ``RING_W``
     - 16
     - ring word width
   * - ``IDLE_CYCLES``
     - 64
     - idle cycles before a clock section sleeps (see Clock gating)
   * - ``WAKE_FIFO_DEPTH``
     - 3
     - entries of each wake FIFO

Packets
=======

A packet is one header beat followed by 0 to 16 payload beats of 128 bits.
The header occupies bits 31:0 of its beat. Bits 127:32 of the header beat
are zero on every link, and the switch forwards them as zero.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:21
     - HopID (11 bits). Values of 64 and above are not supported.
   * - 20:12
     - payload length in bytes (0 to 511 encoded, 0 to 256 valid)
   * - 11:8
     - reserved, sent as 0 and ignored on receipt
   * - 7:0
     - HEC

The HEC is a CRC-8 with polynomial x^8 + x^2 + x + 1 (0x07), initial value
0x00 and no final XOR. It is computed over header bits 31:8, bit 31 first.
Use these headers to check an implementation of it:

.. list-table::
   :header-rows: 1

   * - HopID
     - Length
     - Header bits 31:0
   * - 0
     - 0
     - 0x0000_0000
   * - 5
     - 64
     - 0x00A4_004C
   * - 12
     - 256
     - 0x0190_008A
   * - 63
     - 1
     - 0x07E0_1025

A packet of length ``L`` bytes has ``n = 1 + ceil(L/16)`` beats, so a
packet of length 0 is one beat, 1 to 16 bytes is two beats and 256 bytes is
17 beats. The header's length frames the packet, not ``last``.

The switch rewrites every header that it forwards. The HopID field takes the
egress HopID from the table (its upper 5 bits zero), the length is kept, the
reserved bits are sent as 0 and a new HEC is computed.

Ports
=====

Top level
---------

Each adapter link has these ports, with ``P`` the adapter's prefix. Their
handshakes and credit rules are given in the interface specification,
section Adapter links.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``P_rx_valid``, ``P_rx_last``
     - in
     - 1
     - ingress beat valid, final beat of a packet
   * - ``P_rx_ready``
     - out
     - 1
     - switch takes the ingress beat
   * - ``P_rx_data``
     - in
     - 128
     - ingress beat
   * - ``P_rx_crd_valid``
     - out
     - 1
     - one credit returned to the adapter
   * - ``P_rx_crd_hopid``
     - out
     - 6
     - ingress HopID of that credit
   * - ``P_tx_valid``, ``P_tx_last``
     - out
     - 1
     - egress beat valid, final beat of a packet
   * - ``P_tx_ready``
     - in
     - 1
     - adapter takes the egress beat
   * - ``P_tx_data``
     - out
     - 128
     - egress beat
   * - ``P_tx_crd_valid``
     - in
     - 1
     - one credit returned by the adapter
   * - ``P_tx_crd_hopid``
     - in
     - 6
     - egress HopID of that credit

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset, asynchronous, active low
   * - ``ring_clk``
     - in
     - 1
     - ring clock
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, asynchronous, active low
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - ring words from the ring master
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - ring words back to the ring master
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 40
     - chain inputs, bits 8k+7:8k for ``u_pair`` k and 39:32 for the top
   * - ``scan_out``
     - out
     - 40
     - chain outputs, bits 8k+7:8k from ``u_pair`` k and 39:32 from the
       top's own chains, which are tied to 0 in the RTL until the layout
       stitches them

Every output of the top is driven from a register.

Partition
---------

Each side ``S`` (``lane`` or ``proto``) of ``port_pair`` has the twelve
adapter link ports of the top with ``S`` in place of the prefix
(``S_rx_valid`` and so on). They are wired straight to the top's pins
through port buffers in the west channel.

On the east edge each side has the spine interface below. Every one of
these ports is driven from a register in the partition and is registered on
entry in the top's ``pair_interface`` beside the partition, and the same
holds in the other direction.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - ``S_enq_valid``, ``S_enq_slot[SLOT_W-1:0]``,
       ``S_enq_egress[2:0]``, ``S_enq_priority[2:0]``,
       ``S_enq_weight[7:0]``, ``S_enq_beats[4:0]``
     - out
     - Enqueue message. A packet was accepted into the slot's queue. It is
       sent when the header is committed to the write queue.
   * - ``S_enq_known``
     - out
     - With ``S_enq_valid``: the packet is listed, so the top takes its beat
       count into the path's list (section Queue manager).
   * - ``S_enq_end``, ``S_enq_end_slot[SLOT_W-1:0]``
     - out
     - End of writes. The last beat of a packet of this slot is in its bank.
       Ends are sent in write order, one a cycle, and each comes after its
       packet's enqueue message.
   * - ``S_head_valid``, ``S_head_slot[SLOT_W-1:0]``, ``S_head_beats[4:0]``
     - out
     - Head message. It lists the slot's oldest packet that is not yet
       listed, with its beat count, in the cycle after a grant to the slot
       arrives, when such a packet exists. Otherwise no head message is sent.
   * - ``S_grant_valid``, ``S_grant_slot[SLOT_W-1:0]``
     - in
     - Grant. Send the head packet of this slot.
   * - ``S_xbi_valid``, ``S_xbi_data[127:0]``, ``S_xbi_last``
     - out
     - Ingress data bus to the crossbar. An invalid cycle inside a packet is a
       gap, where the read waits for the writer.
   * - ``S_xbi_end``, ``S_xbi_remain[4:0]``
     - out
     - End notice, asserted with one valid beat of each packet. It says that
       the rest of the packet is in the banks and that ``S_xbi_remain`` more
       beats follow in the next ``S_xbi_remain`` cycles with no gap, the last
       of them with ``S_xbi_last``.
   * - ``S_egr_valid``, ``S_egr_data[127:0]``, ``S_egr_last``
     - in
     - Egress data bus from the top's egress buffer.
   * - ``S_egr_ready``
     - out
     - One-cycle pulse for each beat that leaves the egress skid buffer toward
       the tx port register. The top counts it as one returned space credit.
   * - ``S_ecrd_valid``, ``S_ecrd_path[PATH_W-1:0]``
     - out
     - Egress credit message. The link partner returned a credit for the
       egress HopID that the reverse map gives as path ``S_ecrd_path``.
   * - ``S_ecrd_sent``
     - out
     - Departure. One-cycle pulse after the last beat of a packet has left
       the tx port register. The top counts it against the packets in
       flight at this egress (section Egress drain counts).
   * - ``S_rx_wake``
     - out
     - Ingress activity. A copy of ``rx_valid`` one cycle late, which wakes
       the allocator section while the side takes its first beat.
   * - ``S_egr_wake``
     - in
     - Egress connection. High while the allocator has a connection open to
       this egress, from the accept to the last beat at the crossbar input.
       It wakes the egress side and keeps it awake.

The partition's other ports are ``clk``, ``ring_clk``, ``rst_n`` and
``ring_rst_n`` (active low, synchronous to ``clk`` and ``ring_clk``, driven by
the top's reset distribution), ``ring_in_valid``, ``ring_in_data[15:0]``,
``ring_out_valid``, ``ring_out_data[15:0]``, ``scan_en``, ``scan_in[7:0]`` and
``scan_out[7:0]``. The partition RTL ties ``scan_out`` to 0, and its layout
stitches chain k from ``scan_in[k]`` to ``scan_out[k]``. The top wires
these ports of ``u_pair`` k to bits 8k+7:8k of its own ``scan_in`` and
``scan_out``.

Partition units
===============

Rx front
--------

One ``rx_front`` serves each side. The port register captures
``rx_valid``, ``rx_last`` and ``rx_data`` when ``rx_valid`` and ``rx_ready``
are both high. ``rx_ready`` is a register and does not depend on
``rx_valid``.

In the cycle after the header enters the port register, the rx front checks
the HEC, the HopID (below 64), the entry's valid bit and the length (at most
256). In the same cycle it reads the HopID table (``fakeram7_64x28`` behind
``table_ram``) at HopID[5:0]. The read data is valid in the next cycle and is
held in the lookup register, and the no-room check is made in that cycle.
The 64 valid bits per side are registers that reset clears, because the SRAM
holds no known value after power-up.

.. list-table:: HopID table entry (28-bit SRAM word)
   :header-rows: 1

   * - Bits
     - Field
   * - 27:25
     - zero
   * - 24:22
     - egress adapter
   * - 21:16
     - egress HopID
   * - 15:11
     - slot (5-bit field, below ``PATH_SLOTS``)
   * - 10:8
     - priority (7 is the highest)
   * - 7:0
     - weight

A header lookup has priority at the table SRAM. A ring access to the table
waits for a cycle without a lookup, which can take a while when one-beat
packets arrive back to back.

An accepted packet has its header rewritten, reserves ``ceil(n/4)`` blocks
and is passed to the queue manager with its slot, egress adapter, priority,
weight and beat count.

``rx_ready`` is high in a cycle only when no padding is due and fewer than 8
beats have been taken or padded without yet being written to a bank. Those
beats sit in the port register, the table read stage, the lookup register
and the write queue. An uncontended stream keeps about 4 of them in flight,
so about 4 entries absorb bank conflicts before ``rx_ready`` falls.

Drops
~~~~~

The rx front checks these causes in order and takes the first that
applies. A dropped packet is discarded whole up to its ``last``. Its beats
are taken with ``rx_ready`` and are not written. Each cause has a 16-bit
saturating counter, which you can read on the ring.

.. list-table::
   :header-rows: 1

   * - Order
     - Cause
     - Counter
     - Credit returned
   * - 1
     - bad HEC
     - 0
     - none, because the HopID cannot be trusted
   * - 2
     - HopID 64 or above (unsupported)
     - 1
     - none
   * - 3
     - table entry not valid (unconfigured)
     - 2
     - one, to the HopID
   * - 4
     - length over 256
     - 3
     - one, to the HopID
   * - 5
     - no room (fewer free blocks than ``ceil(n/4)``, counting reserved
       blocks as used)
     - 4
     - one, to the HopID

A bad HEC therefore loses one credit of some path for good. When the bad HEC
counter rises, software must run the procedure of section Path moves and
credit resynchronization on each path of that adapter that may be affected.

Framing
~~~~~~~

The rx front frames each packet that passed checks 1 to 4 by its header's
length. When ``last`` comes on beat ``k < n-1``, it adds ``n-1-k`` zero beats,
one a cycle, with ``rx_ready`` low. The next packet's header may already
have been taken into the port register and waits there, and ``rx_ready``
rises in the cycle after the last pad. When ``last`` has not come by beat
``n-1``, the further beats are taken at full rate and discarded up to
``last``. Either case counts once in the length/last mismatch counter, also
for a packet that is then dropped for no room (its pads are discarded). A
packet dropped by checks 1 to 4 is neither padded nor counted as a mismatch.

Queue manager
-------------

One ``queue_manager`` per side keeps the virtual output queues of its
adapter in two banks (``fakeram_256x128`` behind ``bank_ram``). The 512
rows form 128 blocks of 4 beats. Beat ``b`` of a packet goes to bank
``b[0] ^ s`` at row ``{block, b[1]}``, where block is the packet's
``(b>>2)``-th block. The start bit ``s`` is chosen for each packet so that
its header goes to the bank opposite the adapter's last written beat, and it
is kept with the packet. After reset the first header goes to bank 0.
Consecutive beats then alternate between the banks across packet boundaries
as well as inside them.

The free list is a 128-bit vector, all free after reset, with one block
fetched ahead so that one block a cycle can be taken for back-to-back
one-beat packets. Next-block links are registers (128 x 7 bits). Each
packet, indexed by its first block, keeps its beat count, start bit and the
first block of the next packet in its slot. Each slot keeps its head and
tail packets, a 5-bit count of queued packets not yet granted and a flag
while it is being read. The flag is set in the cycle after the grant reaches
the read engine, one cycle before the count falls, and cleared in the cycle
after the read of the packet's last beat is confirmed, unless a grant of the
slot reaches the engine in that cycle. The next grant reaches the engine no
earlier than the cycle after the last read of the packet before it is
issued, because no grant is parked (run reach-02 proves this under the
allocator's grant timing), so a slot with a granted packet never shows a
count of 0 with the flag clear. A slot owner register holds the owner HopID and an
owner valid bit, which serve the credit returns and the table write rule.

A 17-beat packet takes 5 blocks, so an adapter's 128 blocks hold 25 such
packets. This is the upper bound for the credits that an adapter may be
given in total, and the slot counts and the credit FIFO rely on it.

A read has priority at a bank. In each cycle the head of the write queue is
written if its bank is free, and the next entry too if it is for the other
bank and that bank is free.

The read engine starts on the cycle its grant register is loaded, provided
the previous packet's last read was issued earlier, so a new header can
leave on ``S_xbi`` in the cycle after the previous ``S_xbi_last``. It issues
the header read before it knows how far the packet has been written. A beat
that is not yet in its bank is not sent (a gap), and the engine waits
without holding a bank until the stored beat count, a register that trails
the bank writes by one cycle, covers it. The end notice goes on the first
beat read while that count equals the packet's beat count, so in cut-through
it can come one beat later than the earliest possible beat. The engine
takes a block's link when it issues the first beat of the next block, not
with the last beat of its own, so a read that has caught up with a paused
writer never follows a link that is not yet written. A block is
freed when its last beat has been read, except the packet's first block.
The packet's record and write progress are kept under that block, so it is
freed together with the last block, when the packet's last beat has been
read. Otherwise a newer packet could take the block and overwrite the
state of the packet still being read. One credit is pushed for the slot
owner's HopID when the packet's last beat has been read.

A grant that arrives while the engine is still busy is parked, one deep,
and started as soon as the engine is free. A second early grant while one
is parked, two grants to one side in consecutive cycles and a grant to an
empty slot are protocol errors of the top and are asserted against. Grants
to one slot 2 cycles apart are allowed, because the slot's head moves in
the cycle after the grant. The dequeue and the listing share one read of
the packet links, which the rule on consecutive grants keeps apart.

The top holds the beat counts of up to ``LIST_DEPTH`` (4) packets of each
path, so that it can grant a path again before any message about the
granted packet has come back. A packet whose beat count the top holds is
listed. Each slot counts its listed packets that are not yet granted
(0 to 4) and its unlisted packets, and keeps the first block and beat count
of its oldest unlisted packet. A packet is listed by its enqueue message
(``S_enq_known``) when the slot has no unlisted packet and fewer than 4
listed ones, counting a grant to the slot that is in the grant input
register in the same cycle. Otherwise it
is unlisted. A grant to a slot with an unlisted packet lists the oldest one
by a head message in the next cycle, and the slot then follows that
packet's link to the next unlisted one. The link exists, because a packet
behind it was enqueued in an earlier cycle. When the only unlisted packet
is listed in the cycle that a new packet enters the slot, the new packet
becomes the oldest unlisted one. Packets are listed in queue order, so the
top's list of a path is the front of the slot's queue.

The top's list never holds more than 4 entries. The slot's listed count
drops on each grant that arrives, and the top's list drops on each accept,
which is earlier, while a listing reaches the top later than the slot
counts it.

When the last beat of a packet is written to its bank, its slot goes into a
16-entry FIFO, which sends one ``S_enq_end`` a cycle. Two packets can end in
one cycle, when the write queue writes two beats. While the FIFO holds an
end, it and the write queue together never grow, because the queue takes at
most one beat a cycle, so they hold at most 9 entries (the write queue has 8), and an overflow of
the FIFO is asserted against. A beat can wait in the write queue behind reads
for several cycles, so the end is taken from the bank write and not from
the commit.

Credit returns from drops (pushed in the no-room check cycle) and from
completed reads share ``rx_crd`` through a 32-entry FIFO, which takes two
pushes and gives one return a cycle. Its overflow, the write queue's
overflow and slot count overflow are asserted against.

Egress stage
------------

One ``egress_stage`` per side registers ``S_egr_*`` on entry, holds up to 8
beats in a skid buffer and drives ``tx_valid``, ``tx_data`` and ``tx_last``
from the tx port register. When the skid buffer is empty and the tx port
register is free, a beat goes from the input register straight to the tx
port register. ``S_egr_ready`` pulses once for each beat that moves from the
input register or the skid buffer into the tx port register. With the top's
8 space credits the input register and skid buffer never hold more than 8
beats (asserted).

``S_ecrd_sent`` is a register that is high for one cycle after the last beat
of a packet leaves the tx port register (``tx_valid``, ``tx_ready`` and
``tx_last`` high). The top counts it as a departure at this egress (section
Egress drain counts).

The reverse map holds 64 registers, one per egress HopID, each with a valid
bit, the ingress adapter (3 bits) and the slot (5 bits), all cleared by
reset. A ``tx_crd_valid`` with ``tx_crd_hopid`` ``h`` is registered and sends
``S_ecrd_valid`` with path ``{adapter, slot[SLOT_W-1:0]}`` when ``map[h]`` is
valid. Otherwise the credit is discarded and counted. Because the path
takes only the low ``SLOT_W`` bits of the slot, a map entry with a slot from
``PATH_SLOTS`` up would send its credits to another path. The register
block therefore refuses such a write, as the interface specification states
in section Partition registers.

Register block
--------------

``pair_registers`` serves one ring access at a time. Direct registers
answer 3 cycles after ``cfg_valid``, table writes after about 5 cycles and
table reads after about 6, or later while headers hold the table port.

The table write rule of section Path moves and credit resynchronization is
evaluated in the cycle in which the table port takes the write, so nothing
can change between the check and the write. A write waits for a cycle
without a lookup, and the rule is evaluated in every cycle of that wait as
well. The write is refused with ERROR in the first cycle in which a refusal
case holds. Otherwise it is written in the first cycle without a lookup. The
slot range and the slot owners are taken when the access starts, because
only table writes change the owners.

Besides the slot records, the rule counts each header of entry ``h`` on its
way to a slot. Such a header is in the table read stage, having passed checks
1 to 4, or in the lookup register. The slot count takes the header in the
cycle after the lookup register, so each packet of the entry is counted from
the cycle after its lookup until its last beat has been read, and no write
takes effect in the lookup cycle itself. A header that waits in the port
register is looked up after the write and gets the new entry. The rx front
loads a flag for the addressed entry from the inputs of the two stages, so
the flag is a register and is exact in every cycle in which the rule is
evaluated.

Headers of other entries, and of the other side, are not counted. A header
of another entry that goes to the written slot belongs to the slot's valid
owner, which refuses the write anyway, or was looked up before the table
write that moved or disabled its entry. Between two table writes the block
passes through RESPOND, RELEASE, IDLE, DECODE and CHECK, so the table port
takes a write at the earliest 6 cycles after the previous one, and such a
header is in the slot records no later than 2 cycles after that write, so
the slot case counts it.

An accepted write with valid 1 writes the SRAM word, the valid bit and the
slot owner, and the slot that the entry owned before, if another, loses its
owner valid bit. A write with valid 0 writes the SRAM word and clears the
valid bit and the owner valid bit of the slot that the entry owned, whatever
the slot field of the written word. That slot keeps its owner HopID. The
block keeps 64 written bits per side, so an entry not written since the last
core reset reads as 0 although the SRAM still holds its old word.

East port timing
----------------

The partition's east ports keep these delays, with cycle ``c`` the period
in which a port is high.

.. list-table::
   :header-rows: 1

   * - Event at the partition port
     - Following event
     - Delay
   * - header handshake on ``rx`` in cycle ``h``
     - ``S_enq_valid``
     - cycle ``h+4``, or later when the header waited behind pads
   * - ``S_grant_valid`` in cycle ``g``
     - ``S_head_valid`` for the granted slot, when the slot held an unlisted
       packet in cycle ``g+1``
     - cycle ``g+2``
   * - header handshake on ``rx`` in cycle ``h``, for a packet listed by its
       enqueue message
     - ``S_enq_known`` with ``S_enq_valid``
     - cycle ``h+4``
   * - last beat written to its bank in cycle ``w``
     - ``S_enq_end`` with the packet's slot
     - cycle ``w+2`` at the earliest
   * - ``S_grant_valid`` in cycle ``g``
     - first ``S_xbi_valid`` beat (the header)
     - cycle ``g+3`` at the earliest, when the header was in its bank by the
       end of cycle ``g``
   * - ``S_grant_valid`` in cycle ``g``, packet wholly in the banks
     - ``S_xbi_end`` with ``S_xbi_remain = n-1``
     - on the header in cycle ``g+3``, with the ``n`` beats in cycles ``g+3``
       to ``g+2+n``
   * - ``S_xbi_last`` in cycle ``x``
     - ``rx_crd_valid`` for the slot owner's HopID
     - cycle ``x+1`` when the credit FIFO is otherwise empty
   * - ``S_egr_valid`` in cycle ``c``, skid buffer empty
     - ``tx_valid`` of that beat
     - cycle ``c+2``
   * - ``tx_crd_valid`` in cycle ``c``, map entry valid
     - ``S_ecrd_valid``
     - cycle ``c+2``
   * - last beat of a packet leaves the tx port register in cycle ``c``
     - ``S_ecrd_sent``
     - cycle ``c+1``
   * - ``rx_valid`` high in cycle ``c``
     - ``S_rx_wake`` high
     - cycle ``c+1``
   * - ``S_egr_wake`` rising in cycle ``c`` at a sleeping side
     - first edge of the side's clock
     - end of cycle ``c+2``

The end notice's ``S_xbi_remain`` is ``n-1-b`` on beat ``b``, so a one-beat
packet has its end notice and ``S_xbi_last`` on the header with remain 0.
The head message sees an enqueue of the same slot whose ``S_enq_valid`` is in
cycle ``g+3`` or earlier, and reports it when it becomes the new head.

Side controls
-------------

Each side has a ``section_control`` with its root gate, the ``rx_ready``
register, a ``side_ports`` block with the ``S_rx_wake`` output register and the
``S_egr_wake`` entry register, and wake FIFOs for ``tx_crd`` and the grant.
All of them are always-on (section Clock gating).

Ring node
---------

The ``ring_node`` module serves both levels. It is described in section
Configuration ring.

Top units
=========

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``pair_interface`` (one per partition)
     - boundary registers for every east port of the partition, in both
       directions, placed beside it
   * - ``path_state``
     - per-path packet count mirror, egress, priority, weight, list of up
       to 4 beat counts, count of packets not yet in the banks and credit
       counter
   * - ``allocator``
     - head selection per ingress and egress, two request-grant-accept
       iterations, connection timing, reserved beats and the packets in
       flight and drain count of each egress
   * - ``crossbar_slice`` (one per egress)
     - AND-OR select of the eight crossbar input registers whose destination
       is this egress, and an output register
   * - ``egress_buffer`` (one per egress)
     - 512-beat FIFO in two banks, space accounting, space credits toward the
       partition
   * - ``top_registers``, ``ring_node``
     - top register block and ring node (hop 4)
   * - ``reset_sync``
     - reset synchronizers and distribution
   * - ``section_control`` (five)
     - sleep controllers of the allocator section and the four egress
       stripes (section Clock gating), also used for each side of a
       partition
   * - ``wake_fifo``
     - control of one always-on wake FIFO, whose entries the unit that
       holds it keeps (``pair_interface`` at the top, ``side_ports`` in the
       partition)

Path state
----------

Each path ``p`` keeps a 5-bit packet count mirror (+1 on an enqueue message,
-1 on accept), its egress adapter, priority and weight from the latest
enqueue message, a list of up to 4 beat counts and a 6-bit credit counter.

The list holds the beat counts of the path's listed packets that are not yet
accepted, oldest first. An enqueue message with ``S_enq_known`` and a head
message each append one entry, and an accept removes the oldest. The
partition never lists two packets of one slot in one cycle, and an overflow
of the list is asserted against. The head is known while the list holds an
entry, and its beat count is the oldest entry.

Each path also counts its packets whose last beat is not yet in its bank
(4 bits): +1 on an enqueue message and -1 on ``S_enq_end`` for its slot. An
ingress writes its packets in order, so these are the path's newest
packets, accepted or not. The head packet is whole, meaning every beat of it
is in the banks, while the count mirror is above this count.

The credit counter takes -1 on a grant, +1 on a refund of a refused grant
and +1 on a credit return from the path's own egress, and saturates at 63.
Each of the eight credit returns of a cycle is decoded once into a bit per
path, and each path takes the bit from its own egress. A return that
arrives from another egress is discarded and counted, as the valid returns
less the hits. Credit counters reset to 0, and software loads each path's
initial count. Priority and weight have no reset, because they are read only
while the path is ready, after an enqueue message has loaded them.

Allocator
---------

A path is ready when its head is known and its credit counter is above 0.
The path state keeps this ready bit in a register, updated in the same edge
as the counter. A ready path is eligible for a grant when the egress buffer
of its egress has room for 17 beats beyond what is reserved and its ingress
and egress are free. The allocator has three stages, each of which ends in
a register.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work in the cycle
     - Register at its end
   * - head selection
     - for each ingress and egress pair, one ready path of that pair,
       highest priority first and then round robin over the slots
     - head register of each pair (valid, slot, priority)
   * - grant
     - for each egress without a pending offer, one ingress among the
       eligible head paths, and the granted path's credit taken
     - offer register of each egress (valid, ingress, slot), one bit per
       granted path, and a pending flag per ingress
   * - accept
     - for each ingress with offers, one egress by round robin, the
       accepted path's weight read, refunds of the other offers
     - accept register of each ingress (valid, slot, egress)

Head selection runs a cycle ahead of the grant stage, so the grant stage
checks the chosen path's ready bit again as it stands. The slot pointer of
each pair moves past the accepted slot. The head for a grant in the cycle
after an accept, which is 2 cycles after the accepted grant, is chosen
before that accept moves the pointer, so with 1- and 2-beat packets each
slot of a pair is granted twice in a row.

Each egress without a pending offer grants one ingress. It takes the
highest priority and then weighted round robin over the ingress adapters,
starting at the pointer itself. The pointer stays on an ingress for
``weight`` accepted grants (a weight of 0 counts as 1) and then moves to the
next ingress. An accept of another ingress moves the pointer to it with a
count of 1, and a refused grant does not count. The weight is read from the
accepted path's state in the accept stage. It is the weight the path had
when it was granted, because a path's attributes do not change while it
holds packets.

The grant and accept searches take the lowest set bit of the candidates at
or above the pointer placed below a second copy of all candidates, so that
the search wraps once. The grant stage reads a mask that is decoded from
the pointer's next value and registered with the pointer, because an egress
that has just accepted a 1- or 2-beat whole packet can grant again in the
next cycle.

The grant takes the path's credit, and the counter and ready bit change at
the end of the grant cycle. This loop from the ready bit through the grant
stage back to the counter closes in one cycle, and head selection stays
outside it. At placement with ideal clocks every setup end of the top meets
the clock, by 105 ps at the worst (run top-place-06, an estimate).

Each grant stage reads the counters as they stand at the start of its
cycle, so a grant's decrement, a refund and a credit return are all seen
from the next cycle. Eligibility still sees every earlier grant and refund
of a path, because a path has one egress and an egress with a pending offer
does not grant.

In the accept stage each ingress that received offers accepts one, with a
pointer that moves past the accepted egress. The registered grant bits mark
every offered path, because a path has one egress and so at most one offer.
The accepted path is the one of the accepted slot, and the other offered
paths are refunded. A refused egress grants again in the following cycle
(iteration 2), and no egress has two grant stages in one cycle. An ingress
with an offer pending is not granted again. A credit count can therefore be
low for one cycle but never high.

The accept register sends the grant (slot) to the ingress partition,
through the boundary register beside it. Accept also pushes egress ``e``
onto ingress ``i``'s destination queue, reserves 17 beats of egress ``e``'s
buffer and decrements the path's count mirror.

Connection timing
~~~~~~~~~~~~~~~~~

The first beat of a packet granted in cycle ``G`` is in the crossbar input
register in cycle ``G+7`` at the earliest. Each ingress and each egress
holds a countdown of the cycles until the last beat of its current packet
is in that register. A new grant to ``i`` or ``e`` is allowed only
when it is not open and its countdown is at most 6, so that the new first
beat lands in the cycle after the current last beat or later. No crossbar
slice ever receives two beats in one cycle, and this is asserted.

A whole packet of ``n`` beats (section Path state) is read without a gap,
so its last beat reaches the crossbar input in cycle ``G+6+n``. Its accept
sets the countdowns of its ingress and egress to ``n+4``, which allows the
next grant to either in cycle ``G+n``, or ``G+2`` for a 1-beat packet, since
an ingress with an offer and an egress with a pending offer take no grant in
cycle ``G+1``. A packet that is still being written when it is accepted
opens its ingress and egress until its end notice is in the crossbar input
register. From the next cycle on each counts down from ``remain - 1``.

Each ingress counts the whole packets that it has accepted and whose end
notices have not yet arrived. The read engine serves grants in order, so an
end notice that arrives while this count is above 0 belongs to a whole
packet. It lowers the count and is otherwise ignored. Only the end notice of
a packet that was still being written sets the countdowns.

A path's list lets the top grant it again 2 cycles after a grant. A head
message that lists a new entry is in the list 7 cycles after the grant that
caused it, while the next three grants of the path take the other entries,
so 4 entries cover a grant every 2 cycles. These short-packet rates follow, in
beats per cycle, for packets that are whole when they are granted:

.. list-table::
   :header-rows: 1

   * - Stream
     - Cycles between grants
     - 1 beat
     - 2 beats
     - 3 beats
     - 5 beats
     - 9 beats
     - 17 beats
   * - one path, one ingress to several egresses, several ingresses to
       one egress, or eight disjoint paths at once
     - ``max(2, n)``
     - 0.5
     - 1.0
     - 1.0
     - 1.0
     - 1.0
     - 1.0

The testbench run ``short_streams`` measures exactly these intervals for 1-,
2-, 3-, 5-, 9- and 17-beat packets on one path, on eight disjoint paths at
once, from one ingress to three egresses and from three ingresses to one
egress. A packet that is still being written when it is granted keeps its
ingress and egress open until its end notice, which comes with the first
beat read after its last beat is in the banks, and the next grant to either
follows 7 cycles after that beat reaches the crossbar input at the
earliest.

With uniform traffic on all adapters and beat counts drawn evenly from 1 to
17 (mean 9), a whole packet holds its ingress and egress for ``max(2, n)``
cycles, so the grant cadence lets each egress carry at most
``9 / (9 + 1/17)`` = 0.994 beats per cycle, 7.95 for the switch. Under
uniform 256-byte traffic, where the cadence allows 8, the two
request-grant-accept iterations reach 7.373, which is 92.2%. The same share
of 7.95 gives 7.33 beats per cycle, and the testbench holds the mixed
lengths to that figure. The workload run sends them after its 256-byte
window, on the same paths, and prints ``mixed_beats_per_cycle``.

The end notice goes from the crossbar input register, beside its partition,
straight into the next-state logic of the countdown at mid-height, which is
up to about 220 um of wire. The whole flag and the beat count of an accepted
path come from the path state in the accept stage.

Crossbar and egress buffer
--------------------------

Each ingress's destination is the head of its destination queue, which is
popped on a beat with ``last``. Each crossbar slice selects the input
registers whose destination is its egress and registers the result.

Each egress buffer is a FIFO of 512 beats in two banks (``bank_ram``).
Beat address ``a`` goes to bank ``a[0]`` at row ``a[8:1]``, and 10-bit write
and read pointers give the beats stored. A read has priority at its bank.
The write queue has 2 entries, which is enough because reads and writes both
alternate between the banks (asserted). The head of the queue is written if
its bank is free, and the next entry too if it is for the other bank and
that bank is free. An incoming beat joins the queue and can be written in
the cycle it arrives.

A read is issued when a written beat and a space credit are there, and the
bank output goes straight to the boundary register beside the partition,
with no register of its own in the buffer. When nothing is stored and no
read is in flight, an incoming beat with a space credit bypasses the banks
to that register. The buffer holds 8 space credits after reset, uses one
for each beat sent and regains one for each ``S_egr_ready`` pulse. The round
trip from sending a beat to reusing its credit is 6 cycles, so 8 credits
keep one beat a cycle flowing. The banks keep no ``last`` bit. The output
rebuilds it from the header's length, and an assertion compares it with the
crossbar's ``last`` on bypass.

For the allocator each egress counts reserved beats: +17 on each accept, -1
for each beat sent to the partition, and -(17-n) when the packet's last
beat arrives at the buffer. The egress has room for a grant while at most
495 beats (512 - 17) are reserved.

Egress drain counts
~~~~~~~~~~~~~~~~~~~

Beside its reserved beats, each egress ``e`` counts its packets in flight
in a 10-bit register of the allocator: +1 on each accept for egress ``e``,
the accept that reserves the packet's 17 beats, and -1 on each
``S_ecrd_sent`` of egress ``e``'s side, which comes through the boundary
register and a wake FIFO (section Wake FIFOs). A packet is therefore
counted from its accept until its last beat has left the tx port register
and that departure has reached the allocator section. At most 512 beats are
reserved or stored at the egress buffer, the 8 space credits and the tx
port register hold at most 9 more toward the port, and at most 4
departures can be on their way to the counter, so the count stays below 530.
A departure with a count of 0 and an accept at 1,023 are asserted against.

A ring write to 0x0500 + ``e`` (data ignored) loads the drain count of
egress ``e`` with its packets in flight as they stand at the start of the
cycle, less a departure in that cycle. Each later departure at ``e`` lowers
the drain count by one, down to 0, and later accepts do not change it.

The load counts exactly the packets accepted for the egress before the
write, and the drain count reaches 0 exactly when the last of them has
left. Grants to one egress reach its port in accept order, because an
egress takes a new grant only when its current packet's last beat reaches
the crossbar input ahead of the new first beat (section Connection timing),
and the slice, the egress buffer, the skid buffer and the tx port register
pass beats in order. The boundary register and the wake FIFO keep the
departures in order too. The packets counted at the load are therefore the
oldest in flight at ``e``, and the next departures that reach the counter
are theirs, whatever the egress takes after the write. When the last
counted packet leaves the tx port register in cycle ``c``, the drain count
reads 0 from cycle ``c+3``, or from cycle ``c+4`` when the allocator section
was asleep.

Packet flow and latency
=======================

A packet enters the rx port register, is checked and looked up, and is
written to its slot's queue. The enqueue message gives the top its beat
count as soon as the header is committed, so the path can request while the
payload is still being written. The allocator grants, the partition reads
the packet out of its banks onto the crossbar, and the egress buffer passes
it on to the egress partition's tx port. The first beat of an uncontended
packet, from the farthest pair of partitions, crosses these registers.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Register
     - Level
   * - 1
     - rx port register
     - partition
   * - 2
     - HopID table read
     - partition
   * - 3
     - lookup register
     - partition
   * - 4
     - enqueue message register at the east edge
     - partition
   * - 5
     - boundary register beside the partition
     - top
   * - 6
     - path state register
     - top
   * - 7
     - head selection register
     - top
   * - 8
     - offer register (grant stage, credit taken)
     - top
   * - 9
     - accept register (accept stage)
     - top
   * - 10
     - boundary register beside the partition (``S_grant_valid``)
     - top
   * - 11
     - grant input register
     - partition
   * - 12
     - bank read
     - partition
   * - 13
     - crossbar output register (``S_xbi_*``)
     - partition
   * - 14
     - crossbar input register
     - top
   * - 15
     - crossbar slice output register
     - top
   * - 16
     - boundary register beside the egress partition (egress buffer bypass)
     - top
   * - 17
     - egress input register
     - partition
   * - 18
     - tx port register
     - partition

The count runs from the rx handshake of the header to ``tx_valid`` of the
same beat, and the testbench run ``latency`` measures 18 cycles on every
pair of partitions. The head path of each ingress and egress pair is chosen
and registered one cycle ahead of the grant stage, which is one register
more than the plan's 17 cycles. The specification's limit is 26 cycles,
which leaves 8 cycles for wire stages that placed timing may call for.

After an idle window long enough for every clock section to sleep, the
ingress side's wake adds one cycle ahead of the handshake. ``rx_ready`` is
low in the first cycle of ``rx_valid`` and high in the next, where the
header is taken. Every other section on the path is woken ahead of the
packet (section Clock gating, Wake), so the count from the handshake stays
18 cycles and the first beat leaves 19 cycles after ``rx_valid`` rose. This
is within the 20 cycles allowed after an idle window and the 26-cycle limit.

Under uniform 256-byte traffic the switch must carry at least 7.2 beats
per cycle in all, the specification's limit. In that traffic every adapter
has one path to each of the other seven adapters and sends 256-byte
(17-beat) packets back to back. Each adapter sends on any of its seven
paths that holds an ingress credit, so no path waits behind another. The
testbench run ``workload`` gives each path 3 ingress credits (21 per
adapter) and loads each path's credit counter with a link partner buffer
count of 4 packets. Its link partners take every beat at once and return
each credit 1 to 4 cycles after the packet's last beat. Over its
2,000-cycle window the switch delivers 7.373 beats per cycle (0.908 to
0.937 per egress, seed 1).

Path moves and credit resynchronization
=======================================

Credits are counted per packet in both directions, as the interface
specification states in section Credits. A bad HEC loses one ingress credit
of an unknown path, because the packet is dropped without a return. A
credit return that arrives while the reverse map entry is not valid loses
one egress credit. In both cases the path's credits must be set again from
a drained state, and the same procedure moves a path to a new slot or
egress:

1. Stop the path's traffic at the ingress adapter and write the table entry
   with valid 0.
2. Poll the slot status until it shows no packets queued or being read.
   Every ingress credit that was not lost is then back at the ingress
   adapter.
3. Write the egress drain count of the path's egress (path status [13:11])
   and poll it until it reads 0, so that every packet of the path has left
   the switch.
4. Wait until every credit that the egress link partner owed for the path
   has reached the switch. A return still on the link when the counter
   is loaded would raise it above the partner's free buffers.
5. Load the top's credit counter of the path with the egress link
   partner's initial count. The egress link partner reloads its own count
   and the ingress adapter reloads its ingress credits for the HopID.
6. Write the egress reverse map entry and then the table entry, with
   valid 1.
7. If the path moved to another egress or egress HopID, write the old egress
   reverse map entry with valid 0.

A path that is taken down, not moved, follows steps 1 to 4, and its egress
reverse map entry is then written with valid 0. Only then may its slot
carry another path. A credit that the old link partner still owed would
otherwise reach the slot through the old reverse map entry. The egress
check of section Path state does not stop it when both paths have the same
egress, nor before the new path's first enqueue message, because the path
keeps the egress of its latest enqueue message.

After step 2 the path's packets have left the ingress banks, but they can
still wait in the crossbar, the egress buffer, the skid buffer or the tx
port register while the link partner holds ``P_tx_ready`` low. Step 3 waits
for them, because a credit that one of them earns after the load would
raise the counter above the partner's free buffers.

A table write with valid 1 to entry ``h`` is refused with ERROR, and nothing
changes, when any of these holds:

* the slot is not below ``PATH_SLOTS``,
* the slot belongs to another valid entry,
* the slot still holds packets, queued or being read,
* entry ``h`` is valid now and its current slot still holds packets,
* a header of entry ``h`` has passed checks 1 to 4 and has not yet reached
  its slot.

The cases are checked in the cycle in which the write takes effect (section
Register block). Otherwise the entry, its valid bit and the slot owner are
written. A write with valid 0 always succeeds, and the slot keeps its owner
HopID so that packets still queued return their credits to it. These rules
prevent old packets of a reused slot from going to the new egress, and each
packet leaves with the entry that its lookup saw.

Configuration ring
==================

The ring carries 16-bit words from the ring master through one node in each
partition and one at the top, and back to the master. It enters at the
south edge and passes ``u_pair3`` (hop 0), ``u_pair2`` (hop 1), ``u_pair1``
(hop 2), ``u_pair0`` (hop 3) and the top node (hop 4) before it leaves at
``ring_out``. Because nodes are addressed by hop count, the identical
partitions need no strap.

Each node adds one ``ring_clk`` register stage (ring_in, register,
ring_out), so a word needs 5 ``ring_clk`` cycles through the ring. The node
counts valid words modulo 4 to find each frame's header, which a ring reset
sets back to word 0. It takes a frame whose header shows hop 0 and status 3,
and it writes its status into that header. It passes every other header
with its hop reduced by 1 (modulo 16), frames taken upstream included.

An access crosses into the core clock through a four-phase request and
acknowledge handshake. One ring cycle after word 3 of the frame that starts
the access, the ring side raises the request and holds the address, data and
write bit in ring registers. The core side sees the request through a
two-flop synchronizer (``sync_cell``), copies the fields into its ``cfg_*``
registers, holds ``cfg_valid`` until ``cfg_done``, holds the error flag and
read data in registers, and raises the acknowledge. The ring side counts the
access as finished while the request and its synchronized acknowledge are
both high. The frame that collects the result takes its status and read data
from the core's held registers, which have settled by then, and lowers the
request. The core side lowers the acknowledge when it sees the request
low. A new access may be
taken while the acknowledge is still falling, and its request rises once the
synchronized acknowledge is low. Of retries sent about 7 ``ring_clk`` cycles
after word 3 of the first frame, most find the access finished.

On the core side the node offers ``cfg_valid``, ``cfg_write``,
``cfg_addr[15:0]``, ``cfg_wdata[31:0]`` (stable while ``cfg_valid`` is high),
and takes ``cfg_done`` (a pulse, at most one per access), ``cfg_error`` and
``cfg_rdata[31:0]``. Each level decodes these in its own register block
(``pair_registers``, ``top_registers``).

A core-side register (``core_up``, 0 during a core reset) is synchronized
into ``ring_clk``. While it is low, taken frames return BUSY and start
nothing. A node that is idle when it refuses a frame this way sets its
``refused`` flag, and while the flag is set every frame without the retry
bit returns BUSY and starts nothing. The first frame with the retry bit
that the node takes while the core is up starts its access and clears the
flag, so a later frame never runs ahead of a refused one. When a core reset
ends with the request still high, the core side answers ERROR without
executing the access.

The core side's error flag and read data have no reset. For up to 3
``ring_clk`` edges after a core reset has cleared the acknowledge, the ring
side still sees the synchronized acknowledge high, and a retry that it
collects then takes the finished access's own answer.

A ring reset clears the ring side, so a pending access is lost and the
request falls. It holds the request low for at least 8 ``ring_clk``
cycles. An access that the core side is executing completes in the core,
but once the core side has seen its request low it drops the answer and
raises no acknowledge. The core side then takes the next request as a new
access.

The collecting frame's address and write bit are not compared with those of
the frame that started the access. The master must therefore resend the
same frame, as the retry rule requires.

The frame format, status codes, two-pass access, retry rule and every
register are given in the interface specification, sections Configuration
ring and Registers. The register map in summary follows, with ``a`` an
adapter and ``s`` a slot below ``PATH_SLOTS`` (0 to 7). An address that
names a slot from ``PATH_SLOTS`` up returns ERROR.

.. list-table::
   :header-rows: 1

   * - Level
     - Addresses
     - Registers
   * - partition
     - 0x0000 to 0x003F, 0x1000 to 0x103F
     - lane and proto HopID table entries
   * - partition
     - 0x2000 to 0x203F, 0x3000 to 0x303F
     - lane and proto reverse map entries
   * - partition
     - 0x4000 to 0x4007, 0x5000 to 0x5007
     - lane and proto drop counters and free blocks
   * - partition
     - 0x4100 to 0x4107, 0x5100 to 0x5107
     - lane and proto slot status
   * - partition
     - 0xF000
     - node identity 0x5258_0001
   * - partition
     - 0xF100
     - clock sections asleep (lane, proto)
   * - top
     - 0x0000 + 32a + s
     - path credit counters
   * - top
     - 0x0100 + 32a + s
     - path status
   * - top
     - 0x0200 to 0x0207
     - egress buffer status
   * - top
     - 0x0300
     - discarded credit returns
   * - top
     - 0x0500 to 0x0507
     - egress drain counts
   * - top
     - 0xF000
     - node identity 0x5258_0000
   * - top
     - 0xF100
     - clock sections asleep (allocator, stripes 0 to 3)

Clocks and modes
================

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
   * - ``clk``
     - 1.176 ns (850 MHz)
     - 10 ns
   * - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns, in phase with ``clk``

In ``shift`` mode ``scan_en`` is 1 by case analysis and the tester drives both
clocks in phase, so they are timed together. In ``func`` mode the two clocks
are asynchronous, and the only paths between them pass through the ring
node's synchronizers and held registers. Setup is timed at SS, 0.63 V, 100 C
and hold at SS and FF, with 35 ps of setup and 10 ps of hold uncertainty and
5% OCV. The SRAM macros have a typical-only Liberty view and are timed with
a 10% derate, so every figure that rests on them is an estimate.

Full scan uses ASAP7 scan flops, swapped after the floorplan and stitched by
location after global placement into 8 balanced chains per partition and 8
at the top. A lockup latch is placed where a chain passes from one clock
tree to another.

Resets
======

``rst_n`` and ``ring_rst_n`` are asynchronous and active low. The top
synchronizes each once through two flops (``reset_sync``) and then sends it
through two more register stages, one at the top and one inside the
partition (``reset_pipe``). The top's own logic gets the same count of
stages, so every level leaves reset in the same cycle. Registers reset
synchronously, because no ASAP7 scan flop has an asynchronous reset. Reset
forces every clock gate open. A root gate opens one cycle after its section's
reset arrives, because the reset first sets its controller's ``clock_on``
register, and the coarse and fine gates open through their enables. A
section that sleeps when the reset comes is therefore reset like a running
one.

Every control register has a reset. Data registers (port data, pipeline
data, write queue data, block links, packet records, slot head and tail,
skid data, the held ring fields and the ring node's held result) have none, except the output data
registers ``S_xbi_data`` and ``tx_data``, which reset to 0 so that no output
is unknown after reset.

Core reset alone
----------------

A core reset clears every queue, free list, drop counter, table valid bit,
reverse map entry and slot owner, and sets every credit counter to 0. The
SRAM contents are not cleared and are not needed, because every read is
guarded by a valid bit or a written row. While the core side is in reset,
ring frames to its node return BUSY and start nothing, and an access that
the reset cut off returns ERROR on its retry. The ring keeps passing frames.

Because the switch forgets every packet and credit, each adapter must do
these on every core reset, before software enables its paths again:

* discard any partial packet in either direction,
* empty its buffers and drop any credit return still owed from before the
  reset,
* reload its ingress credits to its own initial setting (at most 25 packets
  in total),
* reload its egress buffer count, which software then loads into the top's
  credit counter of each path.

Ring reset alone
----------------

A ring reset clears the ring side of every node: the ring register stages,
the word counter and the ring side of the handshake. An access that the
core side had already taken completes there and its answer is dropped. One
that it had not taken is lost. The ring master must resend every frame whose final status it has not
seen. ``ring_out_valid`` is low from the 7th ``ring_clk`` cycle of a ring
reset. Words on ``ring_in`` are ignored from then on and for up to 5 cycles
after ``ring_rst_n`` rises. A frame whose words came earlier may still run,
and the master resends it like any frame without a final status. The core
side keeps running and forwarding packets.

Minimum reset lengths
---------------------

A core reset must reach every register and hold it for at least one edge
with the clock gates open. From the ``rst_n`` pin that takes up to 3 cycles
through the synchronizer (2 flops and 1 cycle of metastability), 2
distribution stages, 1 cycle for a sleeping section's controller to set its
``clock_on`` register, 1 cycle for the root gate's latch to open and 1 clock
edge, so 8 ``clk`` cycles. The ring side of each node must also see the
reset through the ``core_up`` synchronizer, so that frames to the node
return BUSY and the access that the reset cut off is answered ERROR. That
takes up to 3 ``ring_clk`` cycles after the core enters reset, about 35 ns
from the pin. The specification requires ``rst_n`` low for at least 64
``clk`` cycles and at least 50 ns, which covers both with margin.

A ring reset needs 3 ``ring_clk`` cycles through its synchronizer, 2
distribution stages and 1 clock edge, and the ring is not gated. The
acknowledge synchronizer must also settle to the core side's value before
the ring side leaves reset, which takes 2 more cycles. The specification
therefore requires ``ring_rst_n`` low for at least 8 ``ring_clk`` cycles.

The same stages delay the end of each reset. The ring nodes leave reset at
most 5 ``ring_clk`` cycles after ``ring_rst_n`` rises, so the ring master
must wait 6 ``ring_clk`` cycles before it sends the first word. Either reset
may be applied alone or both together. Once a reset has reached a port's
logic, at the cycles that the interface specification gives in section
Resets at the ports, the port accepts nothing and sends nothing until that
reset ends.

Clock gating
============

The core clock is stopped at the root of each clock section while the
section has nothing to do. A clock section is a part of the design whose
whole clock tree lies below one root gate, with only the trunk of ``clk``
above it. Every coarse gate and every fine gate that synthesis adds from
register enables (about 2,200 in a partition and 1,000 at the top) lies
below the root gate of its section, and the clock tree builder starts each
section's tree at the output of its root gate.

.. list-table:: Clock sections
   :header-rows: 1

   * - Section
     - Root gate
     - Units below it
   * - lane side of a partition
     - ``u_lane_root`` in ``port_pair``
     - ``u_lane_rx``, ``u_lane_queue``, ``u_lane_egress``
   * - proto side of a partition
     - ``u_proto_root`` in ``port_pair``
     - ``u_proto_rx``, ``u_proto_queue``, ``u_proto_egress``
   * - allocator section
     - ``u_center_root`` in ``ramie_xsw``
     - ``u_path_state``, ``u_allocator``
   * - egress stripe ``k`` (0 to 3)
     - ``g_stripe[k].u_root`` in ``ramie_xsw``
     - crossbar slices and egress buffers of adapters ``2k`` and ``2k+1``,
       the two egress adapters of ``u_pair`` ``k``, with their banks

Each root gate is a ``clock_gate`` (around ``ICGx1_ASAP7_75t_L``, with
``SE`` tied to ``scan_en``), like every other gate in the design. Its enable
is the ``clock_on`` register of the section's controller
(``section_control``). No logic lies between that register and the gate, so
the enable path is one register and its wire.

The coarse gates below the root gates keep their enables, with messages
taken from the wake FIFOs described below.

.. list-table::
   :header-rows: 1

   * - Coarse gate
     - Registers behind it
     - Enable
   * - rx front (per side)
     - table read stage and lookup register
     - port register valid, padding, either stage valid, or reset
   * - queue reads (per side)
     - read engine, parked grant, read confirm stage
     - grant register valid, parked grant, read active, confirm valid, or
       reset
   * - egress stage (per side)
     - skid buffer data and pointers
     - egress input register valid, skid buffer not empty, or reset
   * - each crossbar slice
     - slice output register
     - a beat headed for this egress or a valid output, or reset
   * - each egress buffer
     - write queue, pointers, space credits and read control
     - an input beat, a space credit return, stored beats, a read in
       flight or a reservation release, or reset
   * - path state and allocator, together
     - per-path records, head registers, grant, accept and connection
       state
     - any enqueue, head, credit or departure message, a ring load or
       clear, a sent beat, a release or an end notice, or pending work in
       the allocator, or reset

Always-on logic
---------------

Some registers must keep their clock while a section sleeps, because they
take inputs that can arrive at any time or they decide when a section runs.
They are on the ungated ``clk``.

.. list-table::
   :header-rows: 1

   * - Level
     - Always-on registers
     - Estimate
   * - partition
     - ring node (both clock sides), register block ``pair_registers``,
       reset register, and for each side its controller with the
       ``rx_ready`` register, its wake registers (``side_ports``) and the
       wake FIFOs of ``tx_crd`` and of the grant
     - about 600 of the partition's 15,000 registers
   * - top
     - boundary registers in every ``pair_interface``, including the wake
       registers, destination queues, register block ``top_registers``, ring
       node, reset distribution, the five controllers and the wake FIFOs of
       the allocator section and the egress stripes
     - about 4,300 of the top's 11,200 registers, of which about 2,500 are
       boundary registers and 1,500 are wake FIFO registers

Most of these registers load only on an event, so their fine gates are
closed while the switch is idle, and only the trunk and the always-on
subtrees stay clocked.

Sleep
-----

A section is idle in a cycle when none of its queues, pipelines or output
pulse registers holds anything, no packet is open through it and none of its
wake sources is present. Its controller counts consecutive idle cycles and
clears ``clock_on`` at the edge that ends the ``IDLE_CYCLES``-th of them
(``IDLE_CYCLES`` = 64 in ``ramie_pkg``). That edge is the last one the section
receives, and because the section is idle its registers keep their values
through it. A cycle that is not idle restarts the count.

.. list-table:: Idle condition
   :header-rows: 1

   * - Section
     - The section is not idle while any of these holds
   * - side of a partition
     - the rx port register, padding, a lookup stage or the enqueue register
       is valid, a packet is open at the rx front (between its header and its
       ``last``), a write queue entry is held or queued, a table access is
       running, a packet is queued or being read, a grant, head message,
       read or ``S_xbi`` beat is in flight, the credit FIFO or ``rx_crd``
       holds a credit, the egress input register, skid buffer, tx port
       register, ``S_egr_ready``, ``S_ecrd_sent``, a credit register or
       ``S_ecrd`` is valid,
       or a packet is open at the egress stage (between its first and last
       beat)
   * - allocator section
     - a path is ready, an offer, accept or pending ingress is valid, or an
       ingress or egress is open or counting down to a last beat
   * - egress stripe
     - a slice output register is valid, an egress buffer holds a beat or
       has a read or release in flight, fewer than 8 space credits are at
       home, or a packet is open at a buffer's input or output

A cycle in which a packet waits for its next beat is therefore not idle in
any section that the packet passes, from its grant or first beat to its
last.

The idle count of 64 cycles is longer than every gap that normal traffic
leaves inside a section: 8 cycles from a grant to the first beat at the
egress side, at most 17 cycles between the grants of one path while its
packets are whole and it holds credits, and about 16
cycles that a header can wait in the write queue while reads take the
banks. A shorter count could stop a section inside a burst and would only add
wakes. The clock that a section gets after its last activity is 64 cycles,
about 2% of the 3,000-cycle idle window of the testbench run ``idle``.

Wake
----

A controller that sees a wake source in cycle ``k`` sets ``clock_on`` at the
edge that ends cycle ``k``. The root gate latches the enable while ``clk`` is
low, so the section's first edge is the one that ends cycle ``k+1``. The wake
thus takes 2 cycles, and the section misses exactly one edge.

.. list-table:: Wake sources
   :header-rows: 1

   * - Section
     - Wake sources
   * - side of a partition
     - ``rx_valid`` of the side's adapter (from the pin), the side's
       ``S_egr_wake`` (registered on entry), a ``tx_crd_valid`` or grant
       entering or held in its wake FIFO, a ring access to the side's HopID
       table or a reverse map write of that side
   * - allocator section
     - ``S_rx_wake`` of any side (from the boundary register), a message
       entering or held in any of its wake FIFOs, a credit counter write, an
       egress drain count write or a clear of the discarded returns counter
   * - egress stripe ``k``
     - a connection to egress ``2k`` or ``2k+1`` (registered in
       ``pair_interface`` ``k``), a space return entering or held in its
       wake FIFOs

Every section on a packet's path runs before the packet's data reaches it,
and only the ingress side's wake lies on the first-beat path. With the
header handshake in cycle 0 as in section Packet flow and latency, the first
packet after an idle window wakes the sections as follows.

.. list-table::
   :header-rows: 1

   * - Section
     - Woken by
     - First edge ends cycle
     - First needed at the edge that ends cycle
   * - ingress side
     - ``rx_valid`` in cycle -1, with ``rx_ready`` low in that cycle
     - 0
     - 0 (port register)
   * - allocator section
     - ``S_rx_wake`` in cycle 0, boundary register in cycle 1
     - 2
     - 5 (path state register)
   * - egress stripe
     - connection open from cycle 9 (accept), stripe wake register in
       cycle 10
     - 11
     - 14 (crossbar slice output register)
   * - egress side
     - ``S_egr_wake`` boundary register in cycle 11, entry register in
       cycle 12
     - 13
     - 16 (egress input register)

The connection to an egress is the allocator's open flag and countdown of
that egress, so it lasts from the accept to the packet's last beat at the
crossbar input. ``S_egr_wake`` carries it to the egress side, and it also
keeps the egress stripe and side from sleeping while an ingress pauses
inside a cut-through packet.

Wake FIFOs
----------

Every input that carries a message or data without back-pressure into a
section that can sleep passes through an always-on wake FIFO of
``WAKE_FIFO_DEPTH`` (3) entries, one more than the wake takes in cycles.
While the section is clocked and the FIFO is empty, a message passes
straight through in the cycle it arrives, so a running section sees every
message in the same cycle as without the FIFO. Otherwise the message is
stored, its presence wakes the section, and the section takes one entry a
cycle from its first edge. One message a cycle arrives at most, so a FIFO
holds at most 2 entries, and an overflow is asserted against.

.. list-table::
   :header-rows: 1

   * - Section
     - Inputs through wake FIFOs
   * - side of a partition
     - ``tx_crd_valid`` with its HopID, ``S_grant_valid`` with its slot
   * - allocator section
     - per ingress the enqueue message (with ``S_enq_known``, and
       ``S_enq_end`` in the same entry or one of its own), the head and
       egress credit messages and the end notice (with its remain and the egress from the destination queue),
       per egress buffer each sent beat (a count) and each reservation
       release with its beat count, per egress side each departure
       (``S_ecrd_sent``, a count)
   * - egress stripe
     - ``S_egr_ready`` of each egress, the space returns (a count)

Beats need no FIFO, because the grant wakes their sections ahead of them and
a section stays awake while a packet is open through it. The rx beats and
ring accesses have their own back-pressure. A beat that reaches a sleeping
egress side or stripe is asserted against.

Every counter of the grant loop is in the allocator section: the path
credit counters, the count mirrors and the reserved beats of each egress
buffer. The 8 space credits of each egress buffer toward its partition stay
in the stripe, which sleeps only with all of them at home.

The packets in flight and the drain count of each egress are in the
allocator section too, because their accepts are made there. Their
departures come through wake FIFOs, so the section can sleep while packets
are in flight, and each departure wakes it. With no packet in flight no
departure comes, and nothing stays awake for these counts.

Ring accesses
-------------

The register blocks and ring nodes are always-on. A read returns the held
registers of a sleeping section and does not wake it. An access that must
change a section or read its SRAM wakes that section and waits for its first
edge: a HopID table read or write and a reverse map write wake their side,
and a credit counter write, an egress drain count write or a clear of the
discarded returns counter wakes the allocator section. The wait is a few
core cycles, far below a ring frame. The clock sections register at 0xF100
of each node shows which sections sleep.

Reset and scan
--------------

A core reset sets every controller's ``clock_on`` register at its first edge
with the reset low, so every root gate is open from the next cycle, and the
coarse gates are opened by their enables. After reset every section runs and
sleeps once it has been idle for 64 cycles. Reset empties every wake FIFO. A
ring reset leaves the controllers alone.

``scan_en`` drives the ``SE`` pin of every root and coarse gate, so in shift
every gate passes the clock whatever its enable. The controllers' registers
are scan registers like the others.

Floorplan
=========

The outline is a rectangle about 1.5 times as tall as wide. The four
partitions are stacked in orientation R0 down the west side, ``u_pair0`` at
the north and ``u_pair3`` at the south, with channels of at most 12 um
between them and along the west edge, where the top's port buffers sit. The
spine lies along the east side. Each partition's stripe of the spine holds
the four egress banks of its adapters and their crossbar slices. The
allocator, path state and top ring node sit at mid-height between
``u_pair1`` and ``u_pair2``, so that the end partitions are equally far from
them. The eight ingress buses run north and south along the spine, over the
banks on M5 and M7.

Every macro stands upright in R0 or MY, because its pins are on M4 on one
side edge and M4 runs east and west. Each adapter's two banks face each
other across a pin channel of at most 12 um, which holds their write queue
and read registers. Every SRAM input needs about 50 ps of hold at every
corner (624 inputs in each partition and 2,208 at the top), so room is left
for hold buffers beside each pin channel.

Inside a partition the two facing pairs stand side by side in the middle,
the lane adapter's to the west. The rx fronts, egress stages and HopID
tables sit between the west pins and the banks. The spine interface and
``clk`` are on the east edge. The write, read and egress buses cross the
banks on M5 and M6, so M6 tracks are budgeted against the power straps.

.. list-table:: Pin placement
   :header-rows: 1

   * - Pins
     - Edge
   * - adapter links at the top, adapters 0 to 7 from north to south
     - west
   * - partition ``lane`` ports, ``proto`` ports
     - west, north half and south half
   * - partition spine interface, ``clk``
     - east
   * - top ``clk``, ``rst_n``
     - east, mid-height
   * - ring in (partition and top), ``ring_clk``, ``ring_rst_n``, scan
     - south
   * - partition ring out
     - north

Size
----

The plan's estimate took 52% utilization (cell and macro area over the core
area) and about 0.14 um2 per cell. A ``fakeram_256x128`` is 16.72 by 84.0 um
(1,404 um2) and a ``fakeram7_64x28`` is 14.63 by 6.0 um (88 um2). The first
syntheses, at 16 slots and then at 8, replace its cell figures. They ran at
the slow corner with fine clock gating and no scan, and the run record
"synth-01: first syntheses and the choice of PATH_SLOTS" gives the commit
of each.

.. list-table::
   :header-rows: 1

   * - Item
     - Partition, estimate
     - Partition, 16 slots
     - Partition, 8 slots
     - Top, estimate
     - Top, 16 slots
     - Top, 8 slots
   * - standard cells
     - 24,000
     - 39,696
     - 37,677
     - 17,000
     - 85,550
     - 55,647
   * - flip-flops
     -
     - 15,644
     - 15,127
     -
     - 12,414
     - 9,678
   * - cell area
     - 3,360 um2
     - 7,575 um2
     - 7,228 um2
     - 2,380 um2
     - 10,982 um2
     - 7,394 um2
   * - macro area
     - 5,793 um2 (4 banks, 2 tables)
     - 5,793 um2
     - 5,793 um2
     - 22,472 um2 (16 banks)
     - 22,472 um2
     - 22,472 um2
   * - scan flops, added
     -
     - about 1,140 um2
     - about 1,100 um2
     -
     - about 910 um2
     - about 710 um2
   * - core area at 52%
     - 17,600 um2
     - 25,710 um2 before scan
     - 25,080 um2 before scan
     - 47,800 um2
     - 66,100 um2 with scan
     - 58,800 um2 with scan
   * - placed die
     -
     - 216.9 x 125.3 um
     - 211.7 x 125.3 um
     -
     - 355.8 x 531.4 um
     - 350.6 x 531.4 um

The partition kept an aspect of 1.76 until the root clock gates, so that an 84 um bank fits upright
with standard cell rows above and below it. At 16 slots its placement (run
record "pair-place-02: global placement without timing weights") has a core
of 212.5 by 121.0 um inside a 2.16 um margin, where the estimate gave 176 by
100 um, and +168 ps of setup slack before the clock tree. At 8 slots the
core is 207.4 by 121.0 um, as placed for run top-place-06, with +121.5 ps of
setup slack (commit fc16b19). The partition's size is set by the per-block
state of the queue managers and by the egress skid buffers and reverse maps,
not by the slot count. Without fine clock gating it would need about 59,000
cells, so synthesis must keep fine gating on. Its timing rests on the
typical-only SRAM model and is an estimate.

Partition origins lie on an 8.64 um step, so the 4 um channels become
4.32 um and the 8 um margins north and south 8.64 um. The stack of four
partitions is then 8.64 + 4 x 125.28 + 3 x 4.32 + 8.64 = 531.4 um tall. At 8
slots the top needs 58,800 / 531.4 = 111 um of spine width, and at 16 slots
it needed 124 um. The spine is set at 130 um, which also holds the two
facing pairs of banks of each stripe side by side (2 x (16.72 + 10 +
16.72) = 87 um) with the crossbar slices beside them. With the 8.64 um west
channel the die at 8 slots is 350.6 by 531.4 um (run top-place-06), 1.52
times as tall as wide, and the placement reports a spine utilization of
25.9%.

``PATH_SLOTS`` may lie between 8 and 24, and it takes the value whose
syntheses come nearest the estimates. The top at 16 slots had 85,550 cells,
five times its estimate. Most of them were the allocator (36,184 cells,
mainly its head selection of one path for each ingress and egress pair) and
the path state (24,025 cells), and both grow with the slot count. The
partition changes little, with 37,603 cells at 8 slots and 41,408 at 24 in
trial syntheses. ``PATH_SLOTS`` is therefore 8, the value that comes
nearest at both levels.

At 8 slots, and with the allocator and path state reworked for area, the
top has 55,647 cells. The sign-off size check counts every cell but buffers
and ties against 1.5 times the specification's 34,000, which is 51,000. The
top's 55,560 such cells are 4,560 over it, and this miss stays open. The
partition's 37,677 cells are well within its check of 72,000.

The clock sections of section Clock gating add registers at both levels,
mostly the wake FIFOs and their multiplexers at the top. Synthesis at the
slow corner without the partition's timing view gives these counts before
and after the change.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells before
     - Cells after
     - Registers before
     - Registers after
     - Clock gates before
     - Clock gates after
   * - ``port_pair``
     - 37,975
     - 38,383
     - 15,127
     - 15,229
     - 6 placed and 2,237 added
     - 8 placed and 2,252 added
   * - ``ramie_xsw``
     - 55,189
     - 59,076
     - 9,678
     - 11,241
     - 17 placed and 1,041 added
     - 22 placed and 1,286 added

The top's 59,076 cells are above both the size check's 51,000 and the
planned size of 56,000, so that miss grows by about 3,900 cells.

The egress drain counts add 224 registers to the top: 160 in the allocator
(a 10-bit count of packets in flight and a 10-bit drain count per egress)
and 64 in the ``pair_interface`` blocks (the ``S_ecrd_sent`` boundary
register and a wake FIFO of 7 registers per egress side), with an
incrementer and decrementer per count. They add one register per side to
the partition. The synthesis figures above do not include them.

Power and routing
=================

There is one supply (VDD, VSS). A partition routes signals and supply on M1
to M6, with M5 and M6 straps over its banks and its supply pins on M6. The
top routes signals up to M7. Its grid joins the partitions' M6 pins through
M7 straps to an M8 and M9 mesh, fed at bump points on M9 no more than 50 um
apart on each rail. The static IR drop limit of 3% per rail is shared
because the drops of the two levels add: 1% inside a partition and 2% at the
top. The analysis takes 3.0 mW per ``fakeram_256x128`` and 0.6 mW per
``fakeram7_64x28``, which is 13.2 mW of macro power in each partition and
48 mW at the top.

LVT is the base threshold. SLVT is used only where timing needs it, on at
most 25% of the cells.

Timing budgets
==============

Top port delays are counted from the mean clock arrival at the port
registers, with a minimum of 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input and output delay at the top
   * - lane adapters (``up``, ``dn1``, ``dn2``, ``dn3``)
     - 470 ps
   * - protocol adapters (``pcie``, ``usb3``, ``dp1``, ``dp2``)
     - 590 ps
   * - ring (``ring_in_*``, ``ring_out_*``)
     - 5.0 ns

One partition constraint set serves all four instances and both adapter
kinds. A west port's budget is the top's budget for its adapter kind plus
the west channel, which is one port buffer and up to 12 um of wire,
allowed 40 ps. The partition's ``lane`` ports therefore take 510 ps and its
``proto`` ports 630 ps. Every east port is registered on both sides of the
boundary and the top's register sits beside the partition, so no budget
depends on the distance to the allocator. Each side of an east port path
takes half the period (588 ps). The partition's ring ports take 5.0 ns, half
the ring period.

The budgets are checked by flat timing with extracted parasitics across both
levels, in all four placements and both modes, setup at the slow corner and
hold at the slow and the fast corner. They were revised once from run
flat-timing-04 (hold at the fast corner only), where the top's share of a
port exceeded its budget: the west channels took up to 77 ps, some link and
crossbar outputs pass logic in the top before its registers, and the spine
captures up to 47 ps after the partition's port registers. The revised set
is frozen at commit 1e5fbc5, and a change to it needs a new review. The
document "Partition port budgets" gives every partition budget with its
derivation and the revision, including those of the shift mode.

Flat timing and sign-off were compared on the layouts of release-06, the
run ``make signoff`` at commit 1ad1b2c (ps, setup at the slow corner and
hold at the fast one). In ``func`` they agree within 11.3 ps of setup and
0.3 ps of hold at the top and within 2.1 ps and 0.5 ps at the partition. In shift
mode the tester drives ``clk`` and ``ring_clk`` in phase, so each
partition's ``ring_clk`` pin must not come before its ``clk`` pin by more
than the ring node's hold allows. The top's global route stage delays any
``ring_clk`` pin that comes earlier than its ``clk`` pin.

=============  ===========  =================  ===========  ==========================
Mode, check    Flat, both   Top: sign-off      Partition:   Partition:
               levels       (signoff-top-09)   flat alone   sign-off (signoff-pair-09)
=============  ===========  =================  ===========  ==========================
func, setup    +46.2        +57.5              +42.7        +44.8
func, hold     +7.3         +7.0               +9.7         +9.2
shift, setup   +4175.0      +4155.9            +4023.1      +4029.0
shift, hold    +7.3         +7.0               +9.7         +9.2
=============  ===========  =================  ===========  ==========================

RTL freeze
==========

The RTL of both levels was frozen at commit b6390ef, with ``PATH_SLOTS`` at
8. The freeze is lifted for one change, the root clock gates with sleep and
wake of section Clock gating, whose reason is run idle-power-01 (idle
standard-cell power at 27.98% of the workload's, against 15%). The freeze is
declared again, with the commit of its last change, once that change has
landed: it landed in commit 4d48e35, and the RTL is frozen again at that
commit. The freeze is lifted once more for release 1.1, for one change
whose reason is the design review's finding R3: the short-packet rates of
section Connection timing, with the path lists, the whole-packet countdowns
and the listing by the partition. The RTL is frozen again at the commit that
lands that change, which section Release names: ce13338. It is lifted for
release 1.3 for the five mends of run mends-01, whose reasons are the
failing runs ``ring_resets``, ``table_race`` and ``credit_resync``, and
frozen again at commit ddb541d, which lands the last of them. Outside a
lifted freeze a change to rtl/ needs a reason from a sign-off or flow
report, a design review finding or a failing test, and the commit that makes
it names that reason.

The outline follows from the synthesized areas at the starting utilization
of 52% (cell and macro area over the core area), here those of release 1.3's
netlists, whose clock gates serve up to 48 registers each (runs clock-power-01
and clock-power-02). The top's figures include the area that the scan swap adds to its
flops. The partition's core is set to 120.96 um tall, so that four
partitions with 4 um channels make a die about 1.5 times as tall as wide, and
its width follows from its area. The spine's width follows from its area and
the die height. The floorplan scripts (flow/pair/floorplan.py and
flow/top/floorplan.py) compute both, and CI checks the result.

.. list-table::
   :header-rows: 1

   * - Level
     - Cell and macro area
     - Area at 52%
     - Outline
   * - ``port_pair``
     - 7,309 + 5,793 um2
     - 25,197 um2
     - core 208.7 x 121.0 um inside margins of 0.432 um east and west and
       1.08 um north and south, so each partition is 209.5 x 123.1 um
       (25,796 um2, goal 26,600)
   * - ``ramie_xsw`` spine
     - 9,087 + 942 + 22,472 um2
     - 62,502 um2
     - 122.0 x 513.3 um, which with the partition stack and the 3.456 um west
       channel gives a die of 335.0 x 513.3 um (171,954 um2, goal 176,000,
       1.53 times as tall as wide)

The partition's margins are the least that keep the core's corner on the
grids of its rows and tracks: 0.432 um is the common step of the sites and
the M5 tracks, and 1.08 um that of the rows and the M2 tracks. Because 1.08
um is half an M4 pitch off, the banks stand on 2.16 um steps from the die's
origin, 1.32 um below the core's north edge, so that their M4 pins still
meet the tracks. Release 1.1's first layouts kept the margins of release
1.0 (1.296 and 2.16 um) and a west channel of 8.64 um, which took the
partition to 27,073 um2 and the die to 180,047 um2 (run release-04), both
over their goals.

The west channel holds the top's port buffers and hold buffers and one
pair of the core grid's M5 straps. It is two partition steps wide (3.456
um). In release-04 its 8.64 um held 260 um2 of cells (about 2,200 port
buffers and 700 hold buffers), 6% of its area. At 3.456 um it holds 388 um2
(2,219 port buffers and 2,272 hold buffers, run die-area-01), about a third
of the rows beside the partitions' halo.

Partitions step by 0.192 um, the common pitch of the M4 and M6 tracks, with
4.2 um channels between them and 4 um margins north and south. The die-area
goals leave little room: 1% more cell area at either level takes the die
over its goal at 52%, so an RTL change must be weighed against them.

Release
=======

Release 1.0 is commit a344b1d: the RTL frozen at commit 4d48e35, the
partition constraint set frozen at commit 1e5fbc5, and the flow that built
both levels. Run release-02, ``make signoff`` from a clean checkout of that
commit with an empty build folder, gave SIGNOFF PASS at both levels and
passed every project check, and both levels passed sign-off's release bars
on the same layouts (runs signoff-pair-06 and signoff-top-06, at commit
2b981f9, which adds only the recorded figures). The hand-off views were
written from those layouts. Two items stayed open: the short-packet rate of
section Connection timing, which release 1.1 closes, and the abstract check, which sign-off
cannot make for a block in this kit and which the project's own check
(``make lef-check``) stands in for.

Release 1.1 is commit 1ad1b2c: the RTL frozen again at commit ce13338,
with release 1.1's grant schedule for short packets (design review R3), the
partition constraint set still as frozen at commit 1e5fbc5, the outline of
section Floorplan with the least partition margins and a 3.456 um west
channel, the top's supply mesh at 6.4 um on M8 and M9 with three strap pairs
across each partition's middle, and the top's ``ring_clk`` pins delayed at
the global route where they come before ``clk``. Run release-06, ``make
signoff`` from a clean checkout of that commit with sign-off's release
bars, gave SIGNOFF PASS at both levels and passed every project check. Its
release runs compared their figures with those that run release-05 had
recorded on the same layouts. The hand-off views, the pin order and the
integration notes come from release-06's layouts. Release-04, at commit
0686cfd with release 1.0's margins, missed both die-area goals, and
release-05's top failed sign-off's DRC on vias that the layout merge had
reshaped (runs/release-06.rst).

Release 1.2 is commit 6d9c5d6: release 1.1's RTL and constraint sets, with
the clock trees and clock gates rebuilt for power (runs clock-power-01 and
clock-power-02). Synthesis puts up to 48 registers of one enable behind one
gate, a gate of up to eight registers within 20 um drives them with no tree
behind it, and the other trees end in BUFx4f clusters. Its workload window
draws 101.30 mW of standard cells, against release 1.1's 117.84 mW and a
target of at most 106.0 mW, and its smaller synthesized area narrows the
outline (section Floorplan). Run release-07, ``make signoff`` from a clean
checkout of that commit with an empty build folder, gave SIGNOFF PASS at both levels and passed every project check, and
recorded its figures in runs/signoff.csv. Sign-off's release bars were not
run on release 1.2.

Release 1.3 is commit fc78e04: the RTL frozen again at commit ddb541d with the
five mends of run mends-01, release 1.2's flow and constraint sets, flat
timing with hold at SS as well as FF, and the four-state reset check in
``make signoff``. Its spine is 0.756 um wider than release 1.2's (section
Floorplan). Run release-08, ``make signoff`` with ``--record`` in a working
tree with its RTL, constraints and flow, gave SIGNOFF PASS at both levels,
passed every project check and recorded the figures that sign-off's release
bars compare with. Run release-09, ``make signoff`` with the release bars
from a clean checkout of commit a717b84 (release 1.3 and those figures)
with an empty build folder, gave SIGNOFF PASS at both levels, passed every
project check and built the same layouts byte for byte. The hand-off views,
the pin order and the integration notes come from these layouts.
