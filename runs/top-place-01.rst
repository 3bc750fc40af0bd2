top-place-01: first placement of the top
========================================

The first run of the top flow on the top RTL (flow at commit a6d9ef9, ``make top-place``) went from
synthesis to detailed placement with the scan chains stitched. The partitions were taken as a black box
with views written from the placed partition (``build/port_pair/place.odb``), 216.9 x 125.3 um each.

Synthesis gave 84,161 standard cells (70,288 logic, 12,414 flops, 1,314 clock gates), 11.6% SLVT and
11,013 um2 of cell area, against the plan's 17,000 cells. The floorplan stacked the partitions with
4.32 um channels (rows and M4 and M6 tracks step by 8.64 um) on a 337.7 x 531.4 um die, with a spine
of 112 um.

The floorplan put the allocator, path state, ring node and register block into a placement region in the
middle band, and each pair interface into a column beside its partition. The scan swap that follows makes
every flop anew, so the regions lost their members: the band kept only the core clock gate, and the placer
then kept every other cell out of it. The allocator's and path state's logic was spread over the north and
south bands and the channels, and repair bought it back with buffers and SLVT.

=============================  ===================================
Figure                         top-place-01
=============================  ===================================
setup WNS, slow, 35 ps unc.    -1,076.9 ps
setup TNS, slow                -752,254 ps
hold WNS, fast                 -9.9 ps (ideal clocks)
global placement overflow      0.0997
cells after placement          150,835 (cell area 19,237 um2)
SLVT share                     27.5%, over the 25% allowance
band utilization               0.4% (taps only)
=============================  ===================================

Report lines::

  utilization: band    1297 cells    38.1 um2 in 9722.0 um2 free, utilization 0.4%
  place: setup WNS -1076.9 ps, TNS -752254.2 ps (slow), hold WNS -9.9 ps (fast), 150835 cells

The worst ends were the register block's read data from the ring node's address (-1,077 ps) and the
allocator's offers into the path state's ready bits (-1,008 ps), both across the die. The next run makes
the regions after the swap (top-place-02).

Not checked: clock tree, routing, extracted parasitics and the shift mode.
