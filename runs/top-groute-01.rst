top-groute-01: the top's first global route
===========================================

Global route of top-cts-01 on M2 to M7 (``make top-groute``, 1 min 27 s), with setup and hold repair on the global
routes in both modes and an incremental route of the changed nets.

The first routes overflowed 22,284 tracks on 10,633 gcell edges; the router's own rerouting rounds brought that to
0 with no layer adjustment, at 12% use over all layers (M3 the fullest at 19%). The tightest spot is at the south
edge under the banks, (297.5, 4.6) um, where 1.6% of the die lies above what detailed routing can fill. That was
judged routable, and the detailed route was started.

On the global routes the top's register tree reads 31 ps slower than at the tree (549.6 ps slow), while the
partitions' pins stay where they were, so they lead by 347 to 361 ps slow and 210 to 223 ps fast. Setup repair took
the first routes from -65.9 ps to met, and hold repair added 6,284 cells, most of them at ends whose hold the longer
register tree and the partitions' earlier launch both shortened.

Report lines::

  groute_first: setup WNS -65.9 ps, TNS -1431.7 ps (slow), hold WNS -19.3 ps (fast), 90542 cells (6.9% SLVT)
  groute: clk at slow: 9577 registers, insertion delay 549.6 mean, 521.1 to 612.5 ps, spread 91.3 ps
  groute: clk at slow: u_pair0/clk 193.9 ps, 355.8 ps ahead of the top's registers (mean 549.6 ps)
  groute: setup WNS 32.2 ps, TNS 0.0 ps (slow), hold WNS 5.0 ps (fast), 96894 cells (8.8% SLVT)
  groute: shift hold WNS 15.3 ps (slow), 5.0 ps (fast)

==============================  ==================  ==================
Figure                          first routes        after repair
==============================  ==================  ==================
setup WNS, slow                 -65.9 ps            +32.2 ps
setup TNS, slow                 -1,431.7 ps         0
hold WNS, fast                  -19.3 ps            +5.0 ps
shift hold WNS, slow / fast     +8.7 / -19.3 ps     +15.3 / +5.0 ps
overflow                        0                   0
wire length                     1,240,593 um        --
cells                           90,542              96,894
SLVT share                      6.9%                8.8%
==============================  ==================  ==================
