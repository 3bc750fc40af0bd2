top-place-05: denser spine straps for the drop budget
=====================================================

The placement stage now estimates the static drop of each rail from the recorded M9 feed points
(``analyze_power_grid -vsrc``, slow corner, default activity, resistance set on M8 and M9). On the
top-place-04 layout it showed 54,000 of the 127,000 VDD pins beyond the top's 2% share, nearly all in the
spine, where the top's own logic and the banks draw their current through 0.12 um M5 and 0.288 um M6 straps
at 10.8 um. The worst pins (37%) sit in one row beside ``u_center_gate``, whose output still drives the
path state's whole clock before the tree, so that figure says nothing yet.

Trials on that layout, with the grid rebuilt and everything else kept:

=============================  ============  ============  ============  ============
M5 / M6 strap pitch            10.8 / 10.8   5.4 / 10.8    10.8 / 5.4    5.4 / 5.4
=============================  ============  ============  ============  ============
VDD pins beyond 2%             53,972        14,017        9,700         31
VDD drop, 99th percentile      2.78%         2.23%         2.25%         1.72%
=============================  ============  ============  ============  ============

Both layers need the 5.4 um pitch that the partition uses, and the flow at commit 533bed2 takes it. The full
run then gave:

=============================  ===================================
Figure                         top-place-05
=============================  ===================================
setup WNS, slow, 35 ps unc.    -35.7 ps (47 ends)
setup TNS, slow                -422.6 ps
hold WNS, fast                 -18.8 ps (ideal clocks)
global placement overflow      0.0995
cells after placement          108,015 (cell area 14,738 um2)
SLVT share                     17.6%
spine / band utilization       31.6% / 53.2%
VDD pins beyond 2% drop        71 (99th percentile 1.81%)
VSS pins beyond 2% drop        983 (99th percentile 1.90%)
slew misses                    52
run time to the picture        2 min 3 s (synthesis and views reused)
=============================  ===================================

Report lines::

  place: setup WNS -35.7 ps, TNS -422.6 ps (slow), hold WNS -18.8 ps (fast), 108015 cells (17.6% SLVT)
  Average IR drop  : 5.66e-03 V

The global placer counts the straps against the routing room, so the placement moved. Besides
``scan_in[7]`` into ``u_pair0`` (-35.7 ps), the failing ends are now the allocator's head selection:
``u_path_state.ready`` and ``egress`` into ``u_allocator.g_head[*].u_head_select.head_weight`` (-25 ps at
worst) and the head slot into ``offer_weight`` (-21 ps). Setup repair began at -490 ps with 3,418 ends and
stopped at 47. These are the allocator's one-cycle loop from the counters through head selection to the grant, and
they are the paths to watch after the clock tree.

The drop figures leave out the partitions' own current (their views have no power) and use default
activity, so they are an estimate for the spine alone.
