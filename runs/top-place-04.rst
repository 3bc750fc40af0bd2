top-place-04: wire-length global placement of the top
=====================================================

The partition flow had placed better for wire length than timing-driven (pair-place-02), so the top was
placed the same way: ``global_placement`` without ``-timing_driven``, all else as in top-place-03. The flow
at commit 55ad145 took 3 min 54 s from synthesis to the picture on 4 threads, of which global placement
was 27 s (69 s timing-driven).

Timing-driven placement had added 3,132 um2 (26%) of cells during placement. Without it, repair adds
fewer buffers later, the placed top has 7% fewer cells, and the allocator and path state sit closer to
mid-height (die middle 265.7 um). The price is more SLVT, which repair picks where placement buffered
before.

=============================  ==================  ==================
Figure                         top-place-03        top-place-04
=============================  ==================  ==================
global placement               timing-driven       wire length
setup WNS, slow                -33.0 ps            -22.8 ps
setup TNS, slow                -63.8 ps            -27.0 ps
failing setup ends             2                   2
hold WNS, fast (ideal clocks)  -11.7 ps            -13.1 ps
cells after placement          119,554             111,182
cell area                      16,231 um2          16,482 um2
SLVT share                     12.2%               17.9%
middle band utilization        48.0%               58.0%
spine utilization              34.6%               35.3%
allocator centre, y            223.3 um            241.0 um
path state centre, y           335.1 um            283.7 um
slew misses                    134                 149
=============================  ==================  ==================

Report lines::

  place: setup WNS -22.8 ps, TNS -27.0 ps (slow), hold WNS -13.1 ps (fast), 111182 cells (17.9% SLVT)
  utilization: band  47167 cells  6547.6 um2 in 11284.7 um2 free, utilization 58.0%

The failing ends are ``scan_in[7]`` into ``u_pair0`` (-22.8 ps, the scan input path described in
top-place-03) and one register path, ``u_egress_buffer7.write_pointer[4]`` to
``u_allocator.reserved[7][9]`` (-4.2 ps), from the south stripe to mid-spine. The slew misses are still at
the partitions' ``lane_xbi_data`` outputs and the first buffers behind them.

Wire-length placement was kept. Not checked: clock tree, routing, extracted parasitics and the shift mode;
every figure rests on typical-only bank views and pre-tree partition views and is an estimate. The picture
is ``build/ramie_xsw/place.png``.
