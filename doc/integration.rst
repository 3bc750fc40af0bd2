============================
Ramie-XSW integration notes
============================

Ramie-XSW (``ramie_xsw``) is delivered as one hard block for ASAP7. You place
it as a macro and connect the eight adapter links on its west edge, the
configuration ring, ring clock and scan ports on its south edge, and ``clk``
and ``rst_n`` on its east edge. Its supply comes from bumps on its M9
mesh. The block holds no pads and no clock source. What it does at its ports
and registers is given in the Ramie-XSW interface specification, and the
design behind it in the Ramie-XSW specification.

Block and outline
=================

The outline is a rectangle about 1.5 times as tall as wide. Four instances of
the hardened partition ``port_pair`` (``u_pair0`` to ``u_pair3``) are stacked
in orientation R0 down the west side, with ``u_pair0`` at the north. A
3.456 um channel along the west edge holds the top's port buffers, the
partitions are about 4.2 um apart, and 4 um margins are left at the north and
south. The spine runs along the east side. Each partition's stripe of the
spine holds the four egress banks of its two adapters, in two facing pairs,
and their crossbar slices. The allocator, the path state and the top's ring
node sit at mid-height between ``u_pair1`` and ``u_pair2``.

The partition is hardened once and placed four times from the same layout.
The memories are the kit's SRAM macros: four ``fakeram_256x128`` queue banks
and two ``fakeram7_64x28`` HopID tables in each partition, and sixteen
``fakeram_256x128`` egress banks (16.72 by 84.0 um each) in the spine. These
macros have a typical timing view only, so any timing figure through them,
including the arcs of the delivered timing views, is an estimate.

Current layout figures
----------------------

The figures that follow the layout are kept in this table. They come from
the layouts of release 1.3, built and checked by run release-08 (``make
signoff`` on release 1.3's RTL, constraints and flow): the partition in
signoff-pair-11 and the top in signoff-top-11. Run release-09 built the same
layouts byte for byte from a clean checkout and signed them off with the
release bars (signoff-pair-12 and signoff-top-12).

.. list-table::
   :header-rows: 1
   :widths: 28 46 26

   * - Figure
     - Value
     - Run
   * - Die
     - 335.0 x 513.3 um (171,954 um2), 1.53 times as tall as wide, against
       a goal of 176,000 um2
     - signoff-top-11
   * - Each partition
     - 209.5 x 123.1 um (25,796 um2), against a goal of 26,600 um2
     - signoff-pair-11
   * - Spine
     - 51.9% utilization at the floorplan, 57.8% after routing
     - release-08 (floorplan and level report)
   * - Flat timing of both levels, func
     - setup +34.6 ps at SS, hold +23.7 ps at SS and +7.2 ps at FF in all
       four placements
     - release-08
   * - Flat timing of both levels, shift
     - setup +4039.6 ps at SS, hold +23.7 ps at SS and +7.2 ps at FF
     - release-08
   * - Sign-off slack, func (shift)
     - top setup +54.5 ps (+4058.1 ps), hold +6.9 ps (+6.9 ps) at FF;
       partition setup +24.4 ps (+3940.6 ps), hold +9.1 ps (+9.1 ps) at FF
       and +26.6 ps at SS
     - signoff-top-11, signoff-pair-11
   * - ``clk`` insertion delay from the pin to the registers of both
       levels
     - mean 587.0 ps slow and 349.1 ps fast, skew 69.2 ps slow and 48.1 ps
       fast
     - release-08 (level report)
   * - ``ring_clk`` insertion delay from the pin
     - mean 618.5 ps slow and 371.9 ps fast
     - release-08 (level report)
   * - Static drop at the top at the workload window's power, from the bump
       points (limit 2%)
     - 1.34% on VDD and 1.29% on VSS, worst at the partitions' feed
     - signoff-top-11
   * - Static drop inside a partition (limit 1%)
     - 0.74%
     - signoff-pair-11
   * - Workload power, over the 2,000-cycle window of the run ``workload``
     - 196.0 mW for the block: 100.44 mW in standard cells (each partition
       16.23 to 16.39 mW, the top 35.14 mW) and 95.59 mW in macros (each
       partition 14.5 mW, the top 37.4 mW). Sign-off reads 296.37 mW for the
       same window, because it adds the specification's macro power (3.0 mW
       a bank, 0.6 mW a table) to each macro's Liberty power.
     - release-08 (idle power), signoff-top-11
   * - Idle power, typical corner
     - 8.78 mW in standard cells (8.74% of the workload's 100.44 mW) and
       5.16 mW in macros
     - release-08 (idle power)
   * - Sign-off
     - SIGNOFF PASS at both levels with the release bars, from a clean
       checkout (partition 29 passed, top 31 passed)
     - signoff-pair-12, signoff-top-12 (release-09)

Pins
====

The document "Top-level pin order" lists every pin of the routed top with
its layer and position. In summary, each adapter's link ports lie on the west
edge beside the pins of the partition that serves it, adapters 0 to 7 from
north to south. Within a partition's span the lane adapter takes the north
half and the protocol adapter the south half. These pins are on M4 and M6,
each on the layer of the partition pin it faces.

The ring, ring clock, ring reset and scan ports lie on the south edge on M5
at a 0.48 um pitch, below ``u_pair3``. From west to east they are:

* ``ring_in_valid`` and ``ring_in_data`` bits 0 to 15,
* ``ring_clk``, ``ring_rst_n`` and ``scan_en``,
* ``scan_in`` bits 0 to 39 and ``scan_out`` bits 0 to 39,
* ``ring_out_valid`` and ``ring_out_data`` bits 0 to 15.

``clk`` and ``rst_n`` lie at mid-height on the east edge, on M4 and about
2 um apart.

Release 1.3 keeps every port, edge and adapter order, but its spine is
0.756 um wider, so its die is 335.016 um wide and the pins move against
release 1.2 (doc/pin_order.rst from both releases' layouts): ``clk`` and
``rst_n`` keep their heights on the east edge, now at x = 335.016 um; the
117 south pins moved 4.8 to 5.0 um west; 2,154 of the 2,208 west pins moved
along the edge within their adapter's span, by -20.7 to +17.8 um, and 1,048
of them changed between M4 and M6, each following the partition pin that it
faces. Inside the block, each side of each partition gains one east port
(``S_ecrd_sent``), which the top registers beside the partition, so the
partition's abstract differs from release 1.2's.

Release 1.2 kept every port, edge and adapter order again, but its
partitions were 4.752 um narrower (209.52 um), so its die was 334.260 um wide
and the pins moved once more against release 1.1 (doc/pin_order.rst from
both releases' layouts): ``clk`` and ``rst_n`` kept their heights on the
east edge, then at x = 334.260 um; the 117 south pins moved 14.8 to 15.0 um
east; 2,161 of the 2,208 west pins moved along the edge within their
adapter's span, by -28.8 to +47.5 um, and 952 of them changed between M4
and M6, each following the partition pin that it faces. The partition's
ports were unchanged.

Release 1.1 kept every port, edge and adapter order of release 1.0, but
its smaller outline moved the pins. The east edge, with ``clk`` and
``rst_n`` at the same heights, then lay at x = 339.984 um. The south pins
moved 10.3 to 10.6 um west. Of the 2,208 west pins, 2,125 moved along the
edge within their adapter's span, by up to 18.5 um, and 976 of them changed
between M4 and M6, because each follows the partition pin that it faces.
Inside the block, each side of each partition gains three east ports
(``S_enq_known``, ``S_enq_end`` and ``S_enq_end_slot[2:0]``), which the top
registers beside the partition, so the partition's abstract differs from
release 1.0's. The VSS bump pads moved (section Supply).

That document is written from the routed top of release-09. ``make
pin-order`` writes it again whenever the top's layout changes, and the
hand-off carries the copy that matches its layout.

.. list-table:: Adapters, north to south
   :header-rows: 1

   * - Index
     - Prefix ``P``
     - Adapter
     - Partition
     - Side
   * - 0
     - ``up``
     - USB4 upstream lane
     - ``u_pair0``
     - lane
   * - 1
     - ``pcie``
     - PCIe
     - ``u_pair0``
     - proto
   * - 2
     - ``dn1``
     - USB4 downstream lane 1
     - ``u_pair1``
     - lane
   * - 3
     - ``usb3``
     - USB3
     - ``u_pair1``
     - proto
   * - 4
     - ``dn2``
     - USB4 downstream lane 2
     - ``u_pair2``
     - lane
   * - 5
     - ``dp1``
     - DisplayPort 1
     - ``u_pair2``
     - proto
   * - 6
     - ``dn3``
     - USB4 downstream lane 3
     - ``u_pair3``
     - lane
   * - 7
     - ``dp2``
     - DisplayPort 2
     - ``u_pair3``
     - proto

.. list-table:: Ports
   :header-rows: 1
   :widths: 34 10 12 16 28

   * - Port
     - Direction
     - Width
     - Edge, layer
     - Function
   * - ``P_rx_valid``, ``P_rx_last``, ``P_rx_data``
     - in
     - 1, 1, 128
     - west, M4 and M6
     - ingress beat
   * - ``P_rx_ready``
     - out
     - 1
     - west, M4 and M6
     - switch takes the ingress beat
   * - ``P_rx_crd_valid``, ``P_rx_crd_hopid``
     - out
     - 1, 6
     - west, M4 and M6
     - ingress credit returned to the adapter
   * - ``P_tx_valid``, ``P_tx_last``, ``P_tx_data``
     - out
     - 1, 1, 128
     - west, M4 and M6
     - egress beat
   * - ``P_tx_ready``
     - in
     - 1
     - west, M4 and M6
     - adapter takes the egress beat
   * - ``P_tx_crd_valid``, ``P_tx_crd_hopid``
     - in
     - 1, 6
     - west, M4 and M6
     - egress credit returned by the adapter
   * - ``clk``, ``rst_n``
     - in
     - 1
     - east, M4
     - core clock, core reset (asynchronous, active low)
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1
     - south, M5
     - ring clock, ring reset (asynchronous, active low)
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - south, M5
     - ring words from the ring master
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - south, M5
     - ring words back to the ring master
   * - ``scan_en``
     - in
     - 1
     - south, M5
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40
     - south, M5
     - chains, bits 8k+7:8k for ``u_pair`` k and 39:32 for the top

Every output is driven from a register. A beat moves in a cycle in which
valid and ready are both high, and a sender must not make valid depend
combinationally on ready. ``P_rx_ready`` can fall at any beat, and
``P_tx_valid`` can fall inside a packet, because the switch forwards a packet
while its ingress is still writing it. The handshakes and credit rules are
given in the Ramie-XSW interface specification, section Adapter links.

Routing layers
==============

.. list-table::
   :header-rows: 1

   * - Level
     - Signals
     - Clock trees
     - Supply
   * - ``port_pair``
     - M2 to M6
     - M4 to M6
     - M1 and M2 rails, M5 and M6 straps at 5.4 um, pins on M6
   * - ``ramie_xsw``
     - M2 to M7
     - M4 to M7
     - M1 and M2 rails, M5 and M6 straps at 5.4 um, M7 straps at 10.8 um,
       M8 and M9 mesh at 6.4 um

Signals stop at M7. M8 and M9 carry only the supply mesh, which covers the
whole die. The block's abstract obstructs M1 to M9 over the whole outline
(as in the hand-off written from the layout of release 1.2), so you route
nothing across the block, and only V9 and Pad above it are yours.

Supply
======

There is one supply (VDD, VSS). Each partition brings its supply on its M6
straps. The top joins them through M7 straps at a 10.8 um pitch over each
partition to an M8 and M9 mesh over the whole die, and it feeds its own
cells from M1 and M2 rails through M5, M6 and M7 straps.

Over each partition, three VSS and VDD strap pairs stand side by side
across the partition's middle (straps 0.43, 1.30 and 2.16 um from its centre
line on each rail), and the 10.8 um pattern runs through the middle pair.
Sign-off's drop solver feeds each of the partition's M6 pin shapes at the
middle of the pin's outline. With release-03's straps, whose nearest stood
2.9 um from that point, the drop reached 2.63%. If you lay out the top
again, keep a via on each pin shape close to that line.

.. list-table:: Supply mesh
   :header-rows: 1

   * - Layer
     - Direction
     - Strap width
     - Space between VDD and VSS
     - Pitch of each rail
   * - M8
     - horizontal
     - 1.6 um
     - 1.6 um
     - 6.4 um
   * - M9
     - vertical
     - 1.6 um
     - 1.6 um
     - 6.4 um

The floorplan assumes bumps on M9 no more than 50 um apart on each rail.
Each pad is 16 um long and sits on each seventh M9 strap of its rail, so
the columns are 44.8 um apart and the rows 50 um apart. The rows of the two
rails are staggered by 25 um, and the rows and columns are centred on the
die with every pad on it. Release 1.0 had the mesh at 12.5 um and the
columns 50 um apart (70 pads a rail). Sign-off's drop analysis takes five points along
each pad as ideal sources, so drop in the package and the bumps is not part
of its figures. If your bump map differs, the drop must be analysed again
from your positions.

.. list-table:: Bump pads of release 1.3's top (the same as release 1.2's), centres from the die's lower left corner
   :header-rows: 1

   * - Rail
     - x (um)
     - y (um)
     - Pads
   * - VDD
     - 9.2 + 44.8i, i = 0 to 7
     - 19.135 + 50j, j = 0 to 9
     - 80
   * - VSS
     - 12.4 + 44.8i, i = 0 to 7
     - 44.135 + 50j, j = 0 to 9
     - 80

Release 1.2's narrower die moved the VDD columns 6.4 um west (release 1.1: 15.6 + 44.8i); the VSS
columns stayed.

The static drop limit is 3% per rail. Because the drops of the two levels
add, 1% is allowed inside a partition and 2% at the top, both counted from
the bump points. The drop, power and current figures are in table Current
layout figures.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - ``func``
     - ``shift``
   * - ``clk``
     - east, M4
     - 1.176 ns (850 MHz)
     - 10 ns
   * - ``ring_clk``
     - south, M5
     - 10 ns (100 MHz), asynchronous to ``clk``
     - 10 ns, in phase with ``clk``

Setup is timed at SS, 0.63 V, 100 C and hold at SS and FF, with 35 ps of
setup and 10 ps of hold uncertainty and 5% OCV in both modes. In ``func``
the two clocks meet only in the ring nodes' synchronizers and held
registers, so you need not relate them. In ``shift`` the tester holds
``scan_en`` high and drives both clocks in phase.

Each clock pin drives a tree inside the block. The port budgets count from
the mean clock arrival at the port registers, not from the pin, so you time
your side of each link against the clock pin plus the block's insertion
delay. The delivered timing views carry that delay in their clock arcs. The
latest insertion figures (run release-08) are in table Current layout
figures.

Resets
======

Both resets are asynchronous and active low. The top synchronizes each
through two flops and then passes it through two more register stages, one
at the top and one in each partition, so both levels leave reset in the
same cycle. Registers reset synchronously, so each clock must run while its
reset is low, and reset forces all clock gates open. The ring side of each
node learns of a core reset through a synchronizer on ``ring_clk`` (about
35 ns), so ``ring_clk`` must run during a core reset too.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - After it rises
   * - ``rst_n``
     - 64 ``clk`` cycles and at least 50 ns
     - ``P_rx_ready`` rises by itself within 7 cycles
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles
     - the ring nodes leave reset within 5 ``ring_clk`` cycles, and the
       master sends its first word no earlier than 6 cycles after the rise

Either reset may be applied alone or both together, and no order between
them is required. A power-up sequence that meets these rules is:

#. Run both clocks and hold ``rst_n`` and ``ring_rst_n`` low for their
   minimum times.
#. Release both.
#. Wait 6 ``ring_clk`` cycles after ``ring_rst_n`` rises, then start
   programming over the ring. Frames to a node whose core is still in reset
   answer BUSY and start nothing.

``P_rx_ready``, ``P_rx_crd_valid`` and ``P_tx_valid`` are low, and
``P_rx_valid`` and ``P_tx_crd_valid`` are ignored, from the 9th ``clk``
cycle of a core reset. Beats and credits that move before then are lost
with the packets and credit returns in flight, and an access that the reset
cut off returns ERROR on its retry. A ring reset alone leaves the core
forwarding packets, and the master must then resend each frame whose final
status it has not seen. The derivation of the minimum lengths is in the Ramie-XSW
specification, section Resets.

Adapters on a core reset
------------------------

A core reset clears all queues, drop counters, table valid bits and reverse
map entries and sets all credit counters to 0. The SRAM contents are not
cleared and not needed. Each adapter must do these on every core reset,
before software enables its paths again:

* discard any partial packet in either direction,
* empty its buffers and drop any credit return still owed from before the
  reset,
* reload its ingress credits to its own initial setting, at most 25 packets
  in total over all its HopIDs,
* reload its egress buffer count, which software then loads into the top's
  credit counter of each path.

The rules come from the Ramie-XSW specification, section Core reset alone.

Programming over the ring
=========================

The ring master reaches five nodes in series, entering at ``ring_in`` and
leaving at ``ring_out``. A frame is four 16-bit words (header, register
address, data bits 31:16, data bits 15:0), each sent with ``ring_in_valid``
high, and the hop field of the header selects the node. Each node adds one
``ring_clk`` cycle, so a frame comes back 5 cycles after it was sent. The
frame format, status codes and retry rule are given in the Ramie-XSW
interface specification, sections Configuration ring and Registers.

.. list-table:: Ring nodes
   :header-rows: 1

   * - Hop
     - Node
     - Serves
     - Identity at 0xF000
   * - 0
     - ``u_pair3``
     - ``dn3`` (lane), ``dp2`` (proto)
     - 0x5258_0001
   * - 1
     - ``u_pair2``
     - ``dn2`` (lane), ``dp1`` (proto)
     - 0x5258_0001
   * - 2
     - ``u_pair1``
     - ``dn1`` (lane), ``usb3`` (proto)
     - 0x5258_0001
   * - 3
     - ``u_pair0``
     - ``up`` (lane), ``pcie`` (proto)
     - 0x5258_0001
   * - 4
     - top
     - credit counters of all paths
     - 0x5258_0000

Every access takes two frames. Send each frame with status 3. The first
frame to an idle node starts the access and returns BUSY, and you send the
same frame again with the retry bit set to collect OK (with read data) or
ERROR. If you wait at least 8 ``ring_clk`` cycles after the last word of the
first frame, the second frame normally finds the access finished. Resend
any frame that returned BUSY in its original order, with the retry bit on
the first resent frame.

After a core reset all table and reverse map entries are invalid and all
credit counters are 0, so no packet leaves until you set up its path. A
path is one ingress adapter ``a`` and one of its 8 slots ``s``. For a path
that takes HopID ``h`` at adapter ``a`` to egress adapter ``e`` with egress
HopID ``g``:

#. Have the ingress adapter set its initial credits for ``h`` (at most 25
   over all its HopIDs).
#. Write the top's credit counter of the path (0x0000 + 32a + s) with the
   egress link partner's buffer count.
#. Write the reverse map entry of ``g`` in the node of adapter ``e``, with
   valid 1, ingress adapter ``a`` and slot ``s``.
#. Write the HopID table entry of ``h`` in the node of adapter ``a``, with
   valid 1, egress adapter ``e``, egress HopID ``g``, slot ``s``, priority
   and weight.

.. list-table:: Registers used in setup
   :header-rows: 1
   :widths: 22 30 48

   * - Register
     - Address
     - Fields
   * - HopID table entry
     - 0x0000 + h (lane), 0x1000 + h (proto)
     - [31] valid, [24:22] egress adapter, [21:16] egress HopID, [15:11]
       slot, [10:8] priority (7 highest), [7:0] weight
   * - Reverse map entry
     - 0x2000 + g (lane), 0x3000 + g (proto)
     - [31] valid, [10:8] ingress adapter, [4:0] slot
   * - Credit counter (top)
     - 0x0000 + 32a + s
     - [5:0], saturating at 63
   * - Clock sections
     - 0xF100 at each node
     - partition: [1] proto side asleep, [0] lane side asleep. Top: [4:1]
       egress stripes 3 to 0 asleep, [0] allocator section asleep
   * - Node identity
     - 0xF000 at each node
     - as in table Ring nodes

A table write with valid 1 is refused with ERROR when its slot is 8 or
above, belongs to another valid entry or still holds packets, or while the
entry is valid and packets of it are queued or on their way to the queues,
and a reverse map write with a slot of 8 or above is refused too. Load a
credit counter only while its table entry is not valid and, for a path that
has carried packets, after the egress drain count of its egress (top,
0x0500 + e) has read 0 and every credit that the link partner owed for it
has reached the switch. A slot that a path has left may carry another path
only once every credit that the old link partner owed has reached the switch and the
old reverse map entry has been written with valid 0. To move a path, or to set its credits again after
an adapter's bad HEC counter rises, follow the Ramie-XSW specification, section Path moves
and credit resynchronization.

The clock sections register shows which of a node's sections have their
clock stopped, a bit being 1 while that section sleeps. Reading it wakes
nothing, so you can use it to see the switch go idle.

Sleep and wake
==============

The block stops the clock of each of its 13 clock sections once the section
has been idle for 64 cycles and starts it again when work arrives. The
sections are the lane side and the proto side of each partition, the
allocator section and four egress stripes, stripe ``k`` serving egress
adapters ``2k`` and ``2k+1``. When no beat or credit pulse has moved at any
adapter link, no ``P_tx_valid`` is waiting and no ring write or table access
has been made for 80 cycles, and the switch holds no packet, every section
sleeps. A wake takes 2 cycles, and the section misses one edge.

Sleep changes no packet, credit or register value at the ports. It shows in
three ways only:

* ``P_rx_ready`` is low while the adapter's side sleeps or wakes. When
  ``P_rx_valid`` rises at a sleeping side, ``P_rx_ready`` is low in that
  cycle and high in the next, where the beat is taken.
* The first packet after an idle window leaves one cycle later. A header
  offered in cycle ``k`` is taken in cycle ``k+1``, and its ``P_tx_valid``
  comes in cycle ``k+19``, 18 cycles after the handshake as at any other
  time. The limit after an idle window is 20 cycles from ``P_rx_valid``, and
  the testbench run ``latency`` measures 19 on all 56 adapter pairs.
* The clock sections register at 0xF100 shows which sections sleep.

Two wake lines on each side of a partition carry the wake ahead of the data
inside the block, and you do not connect them. ``S_rx_wake`` is a copy of
``rx_valid`` one cycle late and wakes the allocator section while the side
takes its first beat. ``S_egr_wake`` is high while the allocator has a
connection open to that egress, so it wakes the egress side before the
first beat and keeps it awake to the last. Both are registered on each side
of the partition boundary.

``P_tx_crd_valid`` is taken in any cycle, also while a side sleeps or
wakes, so credit returns may come in consecutive cycles and none is lost. A
ring read returns held values and wakes nothing. A HopID table access or a
reverse map write wakes the side it names, and a credit counter write, an
egress drain count write or a clear of the discarded returns counter wakes
the allocator section. The master sees that wait only as the usual BUSY of
the first frame.

Port budgets
============

The budgets below are the specification's and stand in the top's
constraints for each mode (``constraints/ramie_xsw.func.sdc`` and
``constraints/ramie_xsw.shift.sdc``). Each is the input or output delay at
the block's pin, counted from the mean clock arrival at its port registers,
with a minimum delay of 0. The block is timed with a
``BUFx2_ASAP7_75t_L`` driving each input and 5 fF on each output. With your
registers clocked at the same time as the block's port registers, your logic
on each link must fit within its budget. The insertion delay in section
Clocks gives that time.

.. list-table:: Functional mode
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - lane adapter links (``up_*``, ``dn1_*``, ``dn2_*``, ``dn3_*``)
     - ``clk``
     - 470 ps
     - 470 ps
   * - protocol adapter links (``pcie_*``, ``usb3_*``, ``dp1_*``,
       ``dp2_*``)
     - ``clk``
     - 590 ps
     - 590 ps
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``,
       ``ring_out_data``
     - ``ring_clk``
     - 5.0 ns
     - 5.0 ns
   * - ``scan_in``, ``scan_out``
     - ``clk``
     - 300 ps
     - 300 ps
   * - ``rst_n``, ``ring_rst_n``
     - none
     - at most 1176 ps from the pin to its synchronizer, no hold check
     -
   * - ``scan_en``
     - none
     - held at 0
     -

The scan pins carry nothing in this mode, but they are timed, and their
short budget leaves the rest of the period for the route from the south
edge to the farthest partition.

.. list-table:: Shift mode
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - adapter links, ``scan_in``, ``scan_out``, ``rst_n``
     - ``clk``
     - 5.0 ns
     - 5.0 ns
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_rst_n``,
       ``ring_out_valid``, ``ring_out_data``
     - ``ring_clk``
     - 5.0 ns
     - 5.0 ns
   * - ``scan_en``
     - none
     - held at 1
     -

The worst slack that flat timing found through the adapter ports against
these budgets is in table Current layout figures.

Hand-off views
==============

``make handoff`` copies each level's views into a folder of its own under
``build/handoff``, with a ``MANIFEST`` that gives each file's size and
sha256. It fails when a view is older than the layout it was written from,
and it first checks both abstracts against their layouts (``make
lef-check``): each abstract's size against the die, each pin's direction,
use and shapes against the layout's pins, each pin shape on metal of its
layer in the GDS, and all metal from M1 to M9 under a pin or obstruction
shape. The last hand-off was written from release 1.3's layouts, those of
run release-08, and both abstracts passed that check.

.. list-table::
   :header-rows: 1

   * - View
     - ``ramie_xsw``
     - ``port_pair``
   * - Layout
     - ``final.gds``, with the partitions' layout merged
     - ``final.gds``
   * - Abstract
     - ``ramie_xsw.lef``
     - ``port_pair.lef``
   * - Timing views
     - ``ramie_xsw_slow.lib``, ``ramie_xsw_typical.lib``,
       ``ramie_xsw_fast.lib``
     - ``port_pair_slow.lib``, ``port_pair_typical.lib``,
       ``port_pair_fast.lib``
   * - Netlist
     - ``ramie_xsw.v``
     - ``port_pair.v``
   * - Parasitics
     - ``route.spef``
     - ``route.spef``
   * - Constraints
     - ``ramie_xsw.func.sdc``, ``ramie_xsw.shift.sdc``
     - ``port_pair.func.sdc``, ``port_pair.shift.sdc``
   * - Pin order
     - ``pin_order.rst``
     -

The corners are slow (SS), typical (TT) and fast (FF), each with the kit's
LVT and SLVT cells and the SRAMs' typical view. The top's timing views are
written from its routed layout and extracted parasitics, with each
partition's view of the same corner, one corner at a time. They hold the
functional mode only, from the functional constraints without their
``set_driving_cell`` lines. The shift mode comes as its constraint file.

For placement and top-level timing you need the top's files. The partition's
files serve a flat analysis of the whole block, in which one partition
constraint set covers all four instances. That set was revised once from
flat timing of the layouts and frozen at commit 1e5fbc5, as the document
"Partition port budgets" gives it.

Known limits
============

Short packets
-------------

Release 1.1 grants a path, an ingress or an egress again as soon as its
previous packet's last beat will have passed, for packets that are wholly in
the banks when they are granted. A stream of ``n``-beat packets therefore
takes one grant every ``max(2, n)`` cycles, whether it runs on one path, out
of one ingress to several egresses or from several ingresses into one
egress.

.. list-table:: Rates in beats per cycle, release 1.0 and release 1.1
   :header-rows: 1

   * - Stream
     - Cycles between grants
     - 1 beat
     - 2 beats
     - 5 beats
     - 17 beats
   * - one path, release 1.0
     - ``max(9, n)``
     - 0.111
     - 0.222
     - 0.556
     - 1.0
   * - several paths, release 1.0
     - ``max(8, n)``
     - 0.125
     - 0.25
     - 0.625
     - 1.0
   * - every stream, release 1.1
     - ``max(2, n)``
     - 0.5
     - 1.0
     - 1.0
     - 1.0

A 1-beat stream runs at half the link rate, because an ingress that has an
offer takes no grant in the next cycle. A packet that is still being
written when it is granted (cut-through) keeps its ingress and egress until
its end notice, as in release 1.0. With lengths of 1 to 17 beats on every
adapter the block carries about 7.5 beats per cycle.

Open items
----------

Release 1.0 (commit a344b1d, run release-02), release 1.1 (commit
1ad1b2c, run release-06) and release 1.2 (commit 6d9c5d6, run release-07)
are signed off at both levels. Release 1.3 (commit fc78e04) is signed off
at both levels with sign-off's release bars by run release-09, from a clean
checkout. One item stays open.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - State
   * - Abstract check
     - Sign-off's lef check serves only the kinds cells and analog on sky130
       and IHP, so it has not judged either abstract. The project's check
       (``make lef-check``) stands in and passes on both abstracts of
       release 1.3: size, pins against the layout's pins and metal, and all
       metal under a pin or obstruction shape.
