top-place-03: first accepted placement of the top
=================================================

The top flow at commit 5adb06f (``make top-place top-picture``, 4 threads) took the top RTL from
synthesis to detailed placement in 5 min 17 s, with no placement regions. The partitions are a black box
with an abstract and slow and fast timing views written from the placed partition; each is 216.9 x
125.3 um, so the die is 355.8 x 531.4 um (height 1.49 times the width), with 8.64 um west and south
margins, 4.32 um channels between the partitions and a 130 um spine.

Synthesis gave 85,550 standard cells (71,642 logic, 12,414 flops), 8.9% SLVT and 10,982 um2 of cell
area, with the allocator (36,184 cells) and path state (24,025 cells) kept whole. Global placement added
26% of cell area for timing, and port buffers and repair brought the placed top to 119,554 cells.

=============================  ===================================
Figure                         top-place-03
=============================  ===================================
setup WNS, slow, 35 ps unc.    -33.0 ps (2 ends)
setup TNS, slow                -63.8 ps
hold WNS, fast                 -11.7 ps (ideal clocks)
global placement overflow      0.0983
cells after placement          119,554 (cell area 16,231 um2)
SLVT share                     12.2%
spine utilization              34.6% of 46,737 um2 free
middle band utilization        48.0% (43,132 cells)
pair interface columns         16.8% to 57.5%
scan                           8 chains of 1,551 or 1,552 flops on
                               scan_in/scan_out[39:32], one lockup
                               latch, 12,414 flops swapped
feed points                    7 columns of pads a rail, 50 um
                               apart, 5 points under each 16 um pad
=============================  ===================================

Report lines::

  utilization: u_allocator   35703 cells, centre (257.8, 223.3) um
  utilization: u_path_state  23884 cells, centre (247.7, 335.1) um
  utilization: u_ring_node     198 cells, centre (252.5, 431.7) um
  place: setup WNS -33.0 ps, TNS -63.8 ps (slow), hold WNS -11.7 ps (fast), 119554 cells (12.2% SLVT)

Every register path of the top meets the clock at placement. The two failing ends are ``scan_in[7]`` and
``scan_in[6]`` into ``u_pair0``: the functional SDC gives the scan inputs 588 ps, the wire from the south
edge to the north partition takes 436 ps through 14 buffers, and the partition view asks 140 ps of setup.
The allocator sits at mid-height (die middle 265.7 um) as planned; the path state lies 110 um further north
and the ring node near the north end of the spine, where the ring leaves ``u_pair0``.

The electrical report lists 134 slew misses, 63 of them at the partitions' ``lane_xbi_data`` outputs (up to
397 ps against 320 ps), where the partition's driver meets the top's wire to the crossbar input registers.
``check_setup`` names ``rst_n`` and ``ring_rst_n`` without an input delay and the two reset synchronizers'
first stages as unconstrained. The grid joins every supply shape (``check_power_grid`` on VDD and VSS).

Not checked in this run: clock tree, routing, extracted parasitics and the shift mode. The banks have a
typical view only and the partition views come from a placement without a clock tree, so every figure
is an estimate. The picture is ``build/ramie_xsw/place.png``.
