top-route-01: the top's first detailed route, four markers between abutting banks
=================================================================================

Detailed route of top-groute-01 (``make top-route``, 2 min 16 s), with extraction, hold repair on the extracted
wires in both modes and a second route of the changed nets.

The first route went from 17,285 violations to 0 in its passes, but the check at its end left 4 metal spacing
markers on M4, one in the middle of each bank stripe, all at x = 307.02 to 307.04 um: the two middle banks of each
stripe are placed back to back (``pair_gap = 0`` in the floorplan), and their M4 obstructions stand 20 nm apart.
No wire touches them, and no route can mend them. The floorplan now keeps 0.216 um between those banks (run
top-route-02).

Timing on the extracted wires was better than on the global routes: the top's register tree came out at 489 ps
(slow), 60 ps shorter than global route's estimate, which brought the partitions' lead back to 316 to 323 ps slow and
187 to 193 ps fast. Hold repair on the extracted wires added 812 cells; the second route of the changed nets went
from 327 violations to the same 4.

Report lines::

  route_first: setup WNS 57.0 ps, TNS 0.0 ps (slow), hold WNS 1.7 ps (fast), 96894 cells (8.8% SLVT)
  route: 4 violations left
  route: clk at slow: 9577 registers, insertion delay 489.0 mean, 474.8 to 548.8 ps, spread 74.0 ps
  route: clk at slow: u_pair2/clk 166.5 ps, 322.5 ps ahead of the top's registers (mean 489.0 ps)
  route: setup WNS 57.0 ps, TNS 0.0 ps (slow), hold WNS 5.2 ps (fast), 97706 cells (8.7% SLVT)
  route: shift hold WNS 18.8 ps (slow), 5.2 ps (fast)

==============================  ==================  ==================
Figure                          first route         after hold repair
==============================  ==================  ==================
parasitics                      extracted           extracted
setup WNS, slow                 +57.0 ps            +57.0 ps
hold WNS, fast                  +1.7 ps             +5.2 ps
shift hold WNS, slow / fast     +11.3 / +1.7 ps     +18.8 / +5.2 ps
router violations               4                   4
wire length                     1,061,706 um        1,062,910 um
vias                            965,813             969,833
cells                           96,894              97,706
SLVT share                      8.8%                8.7%
==============================  ==================  ==================
