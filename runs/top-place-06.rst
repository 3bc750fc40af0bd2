top-place-06: the top with PATH_SLOTS = 8
=========================================

The package now sets PATH_SLOTS to 8. The top's first build after that stopped in synthesis, because the
partition views still came from a partition placed with 16 slots (SV-025 on every slot and path port). The
views rule now depends on the partition's placed database, so make rebuilds the partition first (commit
9009de1). One ``make top-place top-picture`` then took the partition and the top from RTL to the placed top and
its picture in 3 min 28 s on 4 threads.

=============================  ==================  ==================
Figure                         top-place-05        top-place-06
=============================  ==================  ==================
PATH_SLOTS                     16                  8
cells after synthesis          85,550              55,647
 of them u_allocator           36,184              17,505
 of them u_path_state          24,025              12,949
flops                          12,414              9,678
die                            355.8 x 531.4 um    350.6 x 531.4 um
setup WNS, slow                -35.7 ps            +105.4 ps
setup TNS, slow                -422.6 ps           0 ps
hold WNS, fast (ideal clocks)  -18.8 ps            -10.3 ps
global placement overflow      0.0995              0.0988
cells after placement          108,015             76,580
cell area                      14,738 um2          12,032 um2
SLVT share                     17.6%               11.7%
spine / band utilization       31.6% / 53.2%       25.9% / 47.8%
VDD pins beyond 2% drop        71                  46 (99th pct. 1.68%)
VSS pins beyond 2% drop        983                 188 (99th pct. 1.83%)
slew misses                    52                  110
=============================  ==================  ==================

Report lines::

  place: setup WNS 105.4 ps, TNS 0.0 ps (slow), hold WNS -10.3 ps (fast), 76580 cells (11.7% SLVT)
  utilization: u_allocator   17308 cells, centre (245.2, 268.9) um
  utilization: u_path_state  12911 cells, centre (238.0, 265.7) um
  utilization: u_ring_node     198 cells, centre (255.5, 214.4) um

Every setup end meets the clock at placement. The scan inputs into ``u_pair0`` meet too, because the
functional SDC now gives them 300 ps at the top instead of 588 ps (commit 520784a, in the tree for this run).
The allocator and path state sit at the die's mid-height (265.7 um). The top's 9,678 flops are stitched into
8 chains of 1,209 or 1,210 flops on ``scan_in/scan_out[39:32]`` with one lockup latch, and ``scan_en``
drives its 10,684 loads through 718 buffers, at most 34 pins a net.

Still open: 109 of the 110 slew misses are at the partitions' ``lane_xbi_data`` and ``lane_xbi_remain``
outputs and the first cells behind them (up to 410 ps against 320 ps), which only a stronger driver inside
the partition clears. ``check_setup`` still names ``rst_n`` and ``ring_rst_n`` without an input delay and
the reset synchronizers' first stages as unconstrained. The worst drop (6.6% VDD, 7.2% VSS) lies in the
row of ``u_center_gate``, which drives the path state's clock unbuffered before the tree. The synthesized
top has 55,560 cells besides buffers and ties, 4,560 over the size check's 51,000.

Not checked: clock tree, routing, extracted parasitics and the shift mode. The banks have a typical view
only and the partition views come from a placement without a clock tree, so every figure is an estimate.
The picture is ``build/ramie_xsw/place.png``.
