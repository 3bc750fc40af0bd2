=================================
Ramie-XSW interface specification
=================================

This document states what you see at the ports and registers of
Ramie-XSW (``ramie_xsw``), and it is written so that a testbench can check
the design from it alone. The port lists, the header layout with its HEC and
the design behind the ports are in the Ramie-XSW specification.

Adapter links
=============

Each of the eight adapters has one ingress link (``P_rx_*``, into the
switch) and one egress link (``P_tx_*``, out of it), each with a credit
return in the opposite direction. All times are rising edges of ``clk``.
Every output is driven from a register.

Beat handshake
--------------

A beat moves in a cycle in which ``valid`` and ``ready`` are both high. A
sender must not make ``valid`` depend combinationally on ``ready``. A sender
may pause (``valid`` low) anywhere inside a packet, and ``last`` marks the
final beat of a packet. Both rules hold in both directions. In particular
``P_tx_valid`` can fall inside a packet, because the switch forwards a packet
while its ingress is still writing it.

``P_rx_ready`` can fall at any beat. It falls only when 8 beats of that
adapter wait for its banks, which happens when reads hold the banks, while
the switch pads a short packet (see Framing below), or while the adapter's
side of the switch sleeps or wakes (see Clock sections).

Packets
-------

A packet is a header beat and 0 to 16 payload beats. Bits 127:32 of the
header beat are zero, and the switch sends them as zero. A packet with
length ``L`` has ``n = 1 + ceil(L/16)`` beats. The header layout and the HEC
are defined in the Ramie-XSW specification, section Packets.

The switch sends each packet with its header rewritten. The HopID field
holds the egress HopID from the table entry (upper 5 bits zero), the length
is unchanged, the reserved bits are 0 and the HEC is recomputed. Payload
beats are forwarded unchanged.

Packets of one path (one ingress adapter and ingress HopID) leave the
egress in the order they arrived. Packets of different paths have no
defined order between them, even on one egress.

Framing
-------

The switch frames a packet by its header's length, not by ``P_rx_last``.

* When ``P_rx_last`` comes at beat ``k`` with ``k < n-1``, the switch pads the
  packet with zero beats up to ``n`` beats and holds ``P_rx_ready`` low while
  it pads.
* When ``P_rx_last`` has not come by beat ``n-1``, the switch takes the
  further beats and discards them up to and including the beat with
  ``P_rx_last``.

In both cases the packet leaves at its declared length, with ``P_tx_last``
on beat ``n-1``, and the length/last mismatch counter counts one. A packet
that is then dropped for no room is padded and counted in the same way. A
packet with any other fault is taken up to ``P_rx_last`` without padding and
is not counted as a mismatch.

Drops
-----

A packet with a header fault (bad HEC, HopID 64 or above, table entry not
valid, length over 256, no room) is taken with ``P_rx_ready`` up to its
``P_rx_last``, is not sent, and counts one in its drop counter. The order of
the checks, the counter of each fault and which faults return a credit are
given in the Ramie-XSW specification, section Drops.

Credits
=======

A credit stands for one packet of up to 256 payload bytes, in either
direction.

Ingress credits
---------------

The switch returns an ingress credit as a one-cycle pulse on
``P_rx_crd_valid`` with the ingress HopID on ``P_rx_crd_hopid``. One credit
is returned for each packet when its last beat has been read out of the
switch's queue memory, and one for each drop of kind 3, 4 or 5. No credit is
returned for a bad HEC or an unsupported HopID. Credit returns for different
HopIDs come in no defined order.

The adapter sets its own initial ingress credits. Software must not give
one adapter more than 25 credits in total over all its HopIDs, which is
what its queue memory holds for 256-byte packets. With that rule a drop for
lack of room (kind 5) does not happen.

Egress credits
--------------

Each path has a credit counter at the top. The switch sends a packet on a
path only when it holds a credit for it, and takes one credit per packet.
The link partner returns a credit with a one-cycle pulse on
``P_tx_crd_valid`` and the egress HopID on ``P_tx_crd_hopid``. The reverse
map of that egress gives the path, whose counter gains one. A credit return
for a HopID whose reverse map entry is not valid is discarded and counted
(counter 6). Each return is checked against the egress in the path status
of its mapped path (section Top registers). A return whose mapped path has
another egress is discarded and counted in the top's discarded returns
register. Counters saturate at 63.

After reset every counter is 0, so no packet leaves until software loads
the counter with the link partner's buffer count.

``P_tx_crd_valid`` is taken in every cycle, also while the adapter's side of
the switch sleeps or wakes, so credit returns may come in any cycles,
consecutive ones included, and none is lost.

Bad HEC and credit resynchronization
------------------------------------

A bad HEC loses one ingress credit of an unknown path. When the bad HEC
counter of an adapter rises, software must resynchronize the credits of
each path of that adapter by the procedure in the Ramie-XSW specification,
section Path moves and credit resynchronization. The same procedure moves a
path to another slot or egress.

Clock sections
==============

The switch stops the clock of each clock section that has been idle for 64
cycles (``IDLE_CYCLES``) and starts it again when work arrives for it. There
are 13 sections: the lane side and the proto side of each partition (one
adapter each, with its ingress and egress), the allocator section, and four
egress stripes, stripe ``k`` serving egress adapters ``2k`` and ``2k+1``.
Sleep changes no packet, credit or register value that you see at the
ports. It shows at the ports in three ways only.

* ``P_rx_ready`` is low while the adapter's side sleeps. When ``P_rx_valid``
  is high in a cycle in which the side sleeps, ``P_rx_ready`` is low in that
  cycle and high in the next, where the beat is taken. ``P_rx_ready`` is
  therefore low for exactly one cycle after ``P_rx_valid`` rises at a
  sleeping side.
* The first packet after an idle window leaves one cycle later, counted
  from ``P_rx_valid``. With every section asleep, an uncontended header
  offered in cycle ``k`` is taken in cycle ``k+1`` and its ``P_tx_valid``
  comes in cycle ``k+19``, 18 cycles after the handshake as at any other
  time. The limit after an idle window is 20 cycles from ``P_rx_valid``.
* The clock sections register (0xF100) at each node shows which of that
  node's sections sleep.

A section is idle while nothing is queued, in flight or open through it,
including a packet that waits for its next beat. When no beat or credit
pulse has moved at any adapter link, no ``P_tx_valid`` is waiting and no ring
write or table access has been made for 80 cycles, and the switch holds no
packet, every section sleeps. A section sleeps no earlier than 64 cycles
after its own last activity.

Every section on a packet's path runs before the packet's data reaches it,
so no beat is lost and no other pause is seen at the ports. An ingress may
pause anywhere inside a packet for any time. The sections that the packet
passes stay awake until its last beat.

A read on the ring does not wake a section and returns its held values. A
HopID table read or write or a reverse map write wakes the side it names,
and a credit counter write, an egress drain count write or a write of 0 to
the discarded returns counter wakes the allocator section. The access waits
a few core cycles for the wake, which the ring master does not see beyond
the usual BUSY of the first frame.

A core reset wakes every section. The sections run after the reset and each
sleeps once it has been idle for 64 cycles. A ring reset does not change any
section.

Ports between partition and top
-------------------------------

Each side of a partition has these ports besides those in the Ramie-XSW
specification, section Ports. Each is registered on each side of the
boundary.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Behaviour
   * - ``S_rx_wake``
     - out
     - high in cycle ``c+1`` of the partition port when ``rx_valid`` was high
       in cycle ``c``
   * - ``S_egr_wake``
     - in
     - high while the allocator has a connection open to this egress, from
       two cycles after its accept to two cycles after the packet's last beat
       at the crossbar input
   * - ``S_ecrd_sent``
     - out
     - high for one cycle, in cycle ``c+1`` of the partition port, when the
       last beat of a packet left the tx port register in cycle ``c``
       (``tx_valid``, ``tx_ready`` and ``tx_last`` high)

Configuration ring
==================

The ring master sends frames on ``ring_in_valid`` and ``ring_in_data`` and
receives them back on ``ring_out_valid`` and ``ring_out_data``, on
``ring_clk``. A frame is 4 words, each sent with ``ring_in_valid`` high.
The nodes count valid words modulo 4 from the end of a ring reset, so the
master may leave idle cycles between words and between frames, but it must
not lose or add a word. ``ring_clk`` may stop while no frame is on the ring
and no access is outstanding, but not during a core reset.

.. list-table:: Frame words
   :header-rows: 1

   * - Word
     - Contents
   * - w0
     - header
   * - w1
     - register address
   * - w2
     - data bits 31:16
   * - w3
     - data bits 15:0

.. list-table:: Header word w0
   :header-rows: 1

   * - Bits
     - Field
   * - 15:12
     - hop
   * - 11
     - write (1) or read (0)
   * - 10
     - retry
   * - 9:8
     - status
   * - 7:0
     - zero

The nodes are, in ring order, ``u_pair3`` (hop 0), ``u_pair2`` (1),
``u_pair1`` (2), ``u_pair0`` (3) and the top (4). Each node delays the ring
by one cycle, so a frame comes back 5 ``ring_clk`` cycles after it was sent.
A node takes a frame whose header shows hop 0 and status 3, and the frame
leaves it with hop 0 and the node's status. Every other header leaves a
node with its hop reduced by 1 modulo 16, frames taken upstream included.
A frame taken by hop ``k`` therefore comes back with hop ``k - 4`` modulo 16
(12 for hop 0, 0 for the top), and a frame that no node takes comes back
with status 3 and its hop reduced by 5. Words w1 to w3 pass unchanged,
except that a frame collecting a finished read carries the read data in w2
and w3.

The master sends every frame with status 3 (not taken). The node that takes
it writes one of these codes.

.. list-table:: Status
   :header-rows: 1

   * - Code
     - Meaning
   * - 0
     - OK. A read returns its data in w2 and w3.
   * - 1
     - BUSY. The access is started or still running, or the frame was
       not started. Send it again.
   * - 2
     - ERROR. Unmapped address, refused write, or an access cut off by a core
       reset. A read answered ERROR carries 0 in w2 and w3.
   * - 3
     - Not taken by any node.

Two-pass access
---------------

Every access takes at least two frames. A node that takes a frame while
idle starts the access in the core clock domain and returns BUSY, and the
node is then pending. While it is pending, every frame to it without the
retry bit returns BUSY and starts nothing. The first frame with the retry
bit collects the result. When the access has finished, the node returns OK
(with read data) or ERROR and becomes idle again. Otherwise it returns
BUSY. A frame with the retry bit to an idle node is a new access.

A frame that an idle node refuses because its core is in reset returns
BUSY and starts nothing, as section Resets at the ports states, but the node
then refuses in the same way as a pending node. Until a frame with the retry
bit arrives while the core is up, every frame to it returns BUSY and starts
nothing, and that frame with the retry bit starts its own access. A node
that is pending when its core enters reset stays pending, and its access
answers ERROR on its retry, unless it had finished before the reset and the
retry comes in the first window of section Resets at the ports.

The master must resend every frame that returned BUSY, in its original
order, with the retry bit on the first resent frame. Because a pending node,
and a node that refused a frame for a core reset, refuse every later frame
until they see the retry bit, frames to one node execute in the order they
were sent, and the last value written stands.
The node does not compare the collecting frame's address or write bit with
those of the frame that started the access, so the master must resend the
same frame. When the master waits at least 8 ``ring_clk`` cycles after w3 of
the first frame before the retry, an access normally completes in two
frames.

Registers
=========

Addresses are in w1 and data is 32 bits. Bits not listed read as 0, and a
write to a read-write register ignores them. An access to an address not
listed returns ERROR, and so does a write to a read-only register other than
a write of 0x0000_0000 to a counter that the table marks as cleared by it.

Partition registers
-------------------

Each partition has the same map. ``h`` is a HopID (0 to 63), ``s`` a slot
below ``PATH_SLOTS`` (0 to 7) and ``k`` a counter number. Slot fields are
5 bits wide whatever ``PATH_SLOTS`` is.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Fields
     - Access
   * - 0x0000 + h
     - lane HopID table entry
     - [31] valid, [24:22] egress adapter (any adapter, the ingress adapter
       included), [21:16] egress HopID, [15:11] slot, [10:8] priority (7
       highest), [7:0] weight
     - RW, write rule below
   * - 0x1000 + h
     - proto HopID table entry
     - as lane
     - as lane
   * - 0x2000 + h
     - lane reverse map for egress HopID ``h``
     - [31] valid, [10:8] ingress adapter, [4:0] slot
     - RW, write rule below
   * - 0x3000 + h
     - proto reverse map
     - as lane
     - as lane
   * - 0x4000 + k
     - lane counters, ``k`` = 0 to 7
     - [15:0]
     - RO, a write of 0x0000_0000 clears ``k`` 0 to 6, and any other write
       (to ``k`` = 7, or with any bit set, unlisted bits included) is ERROR
   * - 0x4100 + s
     - lane slot status
     - [16] owner valid, [13:8] owner HopID, [5] being read, [4:0] packets
       queued
     - RO
   * - 0x5000 + k
     - proto counters
     - as lane
     - as lane
   * - 0x5100 + s
     - proto slot status
     - as lane
     - RO
   * - 0xF000
     - node identity
     - 0x5258_0001
     - RO
   * - 0xF100
     - clock sections
     - [1] proto side asleep, [0] lane side asleep
     - RO

.. list-table:: Counters
   :header-rows: 1

   * - ``k``
     - Counts
   * - 0
     - bad HEC
   * - 1
     - unsupported HopID
   * - 2
     - unconfigured HopID
   * - 3
     - length over 256
   * - 4
     - no room
   * - 5
     - length/last mismatch
   * - 6
     - unmapped tx credit
   * - 7
     - free blocks, neither in use nor reserved (a level, 0 to 128)

Counters 0 to 6 are 16 bits and saturate at 0xFFFF. Free blocks reads 128
when the adapter's queues are empty, and can read one block lower than the
packets queued would suggest while a packet of more than 4 beats is being
read, because its first block is freed last. The unmapped tx credit
counter counts in the cycle after ``P_tx_crd_valid`` is registered.

A table entry reads as 0 until it is written after a core reset, although
its SRAM word is kept. A reverse map entry reads as 0 after a core reset.

A table write with valid 1 is refused with ERROR, and changes nothing, in
the cases listed in the Ramie-XSW specification, section Path moves and
credit resynchronization. A write with valid 0 always succeeds.

A reverse map write with valid 1 and a slot not below ``PATH_SLOTS`` is
refused with ERROR and changes nothing. A reverse map write with valid 0
always succeeds.

Top registers
-------------

A path index is ``{ingress adapter[2:0], slot[4:0]}`` for both the credit
counters and the path status, whatever ``PATH_SLOTS`` is. An address whose
slot is not below ``PATH_SLOTS`` returns ERROR, so with 8 slots the credit
counters of adapter ``a`` lie at 0x0000 + 32a to 0x0007 + 32a. ``e`` is an
egress adapter.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Fields
     - Access
   * - 0x0000 + path
     - credit counter
     - [5:0]
     - RW, a write loads bits 5:0
   * - 0x0100 + path
     - path status
     - [13:11] egress (that of the path's latest enqueued packet, adapter 0
       before the first one after a core reset), [10] head known, [9:5] head
       beats (0 while the head is not known), [4:0] count mirror
     - RO
   * - 0x0200 + e
     - egress buffer status
     - [25:16] beats reserved, [9:0] beats stored
     - RO
   * - 0x0300
     - credit returns discarded (wrong egress)
     - [15:0], saturating
     - RO, a write of 0x0000_0000 clears, any other value (unlisted bits
       set included) is ERROR
   * - 0x0500 + e
     - egress drain count
     - [9:0]
     - RW, a write loads the packets in flight at egress ``e`` (write data
       ignored)
   * - 0xF000
     - node identity
     - 0x5258_0000
     - RO
   * - 0xF100
     - clock sections
     - [4:1] egress stripe 3 to 0 asleep, [0] allocator section asleep
     - RO

Software should load a credit counter only while its table entry is not
valid. If the path has carried packets since the last core reset, the load
must also wait until the egress drain count of the path's egress, written
once the path's slot holds no packets, has read 0, and until every credit
that the egress link partner owed for the path has reached the switch
(Ramie-XSW specification, section Path moves and credit resynchronization).

A packet is in flight at egress ``e`` from its accept until its last beat
leaves the egress port (``P_tx_valid``, ``P_tx_ready`` and ``P_tx_last``
high). A write to the egress drain count loads it with the packets then in
flight at egress ``e``, and each packet that leaves egress ``e`` after that
lowers it by one until it reads 0. Packets leave an egress in the order of
their grants, so the count reads 0 once every packet granted to egress
``e`` before the write has left the switch, a few cycles after the last of
them. It is 0 after a core reset.

A clock sections bit is 1 while that section's clock is stopped. Reading
either clock sections register wakes nothing. Egress stripe ``k`` serves
egress adapters ``2k`` and ``2k+1``.

Requests that meet
==================

Where two requests meet on one address or resource in one cycle, the
outcome is as follows.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A ring write and a header lookup on one table entry
     - The lookup has priority at the SRAM and sees the old entry. A write
       with valid 0 takes effect after it. A write with valid 1 is refused
       with ERROR, and changes nothing, while the header is on its way to
       its slot, and after that in the cases of the Ramie-XSW
       specification, section Path moves and credit resynchronization.
       Ring accesses are not aligned with headers, so for a header that
       arrives near the write either outcome can occur, and each packet
       leaves with the entry that its lookup saw.
   * - A grant, a refund, a credit return and a ring write on one credit
       counter
     - The ring write loads the counter and the others in that cycle are
       lost. Without a ring write the counter becomes old - grant + refund
       + return, saturating at 63.
   * - A ring read of a counter that changes in that cycle
     - The read returns the value before that cycle's update.
   * - A drain count write, an accept and a departure at one egress
     - The write loads the packets in flight before that cycle, less a
       departure in that cycle. The accept in that cycle is not counted.
   * - A ring write of 0 and an increment on one drop counter
     - The counter is cleared and the increment is lost.
   * - A write and a read on one bank
     - The read goes first and the write waits in the write queue. In a
       partition ``P_rx_ready`` falls only when 8 beats of the adapter wait,
       and the egress buffer's queue of 2 entries never fills.
   * - Two egresses granting one ingress
     - The ingress accepts one grant by round robin over the egresses, in the
       cycle after the grants. The other grants are refused and their
       credits refunded, and each refused egress can grant again in the
       cycle after the accept. Meanwhile no egress grants that ingress.
   * - Two ingresses eligible at one egress
     - The egress grants the higher priority, and among equal priorities the
       first eligible ingress at or after its weighted round robin
       pointer.
   * - A reverse map write and a credit return on one HopID
     - The return uses the old mapping.
   * - An enqueue and a grant on one slot
     - The grant takes the packet that was the head before that cycle. The
       new packet joins behind it.
   * - A credit return from a drop and one from a completed read
     - Both are returned, one per cycle, in no defined order.
   * - A ring access and a header lookup on one table, any entries
     - The lookup goes first. The ring access waits for a cycle with no
       lookup, and its frames return BUSY meanwhile.

Resets at the ports
===================

``rst_n`` resets the core and ``ring_rst_n`` the ring. Either may be applied
alone or both together. The minimum lengths, derived in the Ramie-XSW
specification, section Resets, are 64 ``clk`` cycles and 50 ns for
``rst_n`` and 8 ``ring_clk`` cycles for ``ring_rst_n``.

.. list-table::
   :header-rows: 1

   * - Ports
     - During and after a core reset
     - During and after a ring reset
   * - ``P_rx_ready``, ``P_rx_crd_valid``, ``P_tx_valid``
     - low from the 9th ``clk`` cycle of the reset. ``P_rx_ready`` rises by
       itself within 7 cycles after ``rst_n`` rises, so a beat offered from
       the first cycle is taken then.
     - not affected
   * - ``P_rx_valid``, ``P_tx_crd_valid``
     - ignored from the 9th ``clk`` cycle of the reset
     - not affected
   * - ``ring_out_valid``
     - frames keep passing. A frame to a node whose core is in reset returns
       BUSY and starts nothing.
     - low from the 7th ``ring_clk`` cycle of the reset
   * - ``ring_in_valid``
     - taken as usual
     - ignored from the 7th ``ring_clk`` cycle of the reset and for up to 5
       ``ring_clk`` cycles after ``ring_rst_n`` rises. A frame whose words
       came earlier may still run, and the master resends it like any frame
       without a final status.

A node's ring side sees its core's reset through a two-flop synchronizer
on ``ring_clk``. It acts on the reset up to 3 ``ring_clk`` cycles after the
reset has reached the core, which is about 35 ns after ``rst_n`` falls
(Ramie-XSW specification, section Minimum reset lengths), and it sees the
core up again up to 3 ``ring_clk`` cycles after the core leaves reset. In
the first window a frame can still start an access, which answers ERROR on
its retry, and the retry of an access that finished before the reset
collects that access's own answer. In the second window frames are refused
as during the reset.

After a core reset every queue, drop counter, table valid bit and reverse
map valid bit is clear and every credit counter is 0. Packets and credit
returns in flight are lost, and so are beats and credits that move at the
ports in the first 8 cycles of the reset. An access that the reset cut off
returns ERROR on its retry. What each adapter must do on every core reset,
and the initial credits in both directions, are given in the Ramie-XSW
specification, section Core reset alone.

After a ring reset the core keeps forwarding packets. An access that the
core had already taken completes there and its answer is dropped, and one
that it had not taken is lost. The next access runs and answers for itself.
The master must resend every frame whose final status it has not seen. A
resent frame that the core had already run runs again and answers for that
run, so a table write with valid 1 can answer ERROR although its first run
wrote the entry. Read such an entry back. The master must wait 6
``ring_clk`` cycles after ``ring_rst_n`` rises before it sends the first
word, because a word that a node ignores would shift the word count of every
later frame.
