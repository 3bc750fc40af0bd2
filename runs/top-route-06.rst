top-route-06: both levels with the root clock gates at the new outline
======================================================================

The first layouts of the RTL with the root clock gates, on the flow and RTL of commit 773c296, in a build folder of
their own at 6 and 7 threads. The partition is 215.1 x 123.1 um (26,488 um2, utilization 51.93% at its
floorplan), and the top 341.8 x 513.3 um (175,446 um2, 1.502 times as tall as wide) with a spine of 118.0 um at
51.93%. CI's floorplan check of the same outline at commit 79aaf9e reads the spine at 52.45% once the scan swap
and taps are in.

=====================  ======================================  ======================================
Stage                  ``port_pair``                           ``ramie_xsw``
=====================  ======================================  ======================================
placement              setup +140.8 ps, 41,701 cells           setup +74.0 ps, 77,641 cells; flow drop
                                                               1.41% VDD and 1.36% VSS, partitions
                                                               left out
clock tree             setup +2.3 ps, hold +5.0 ps; shift      setup +0.6 ps, hold +5.5 ps; shift hold
                       hold -44.9 / -21.9 ps                   +19.6 / +5.5 ps
global route           setup +1.3 ps, hold +7.5 ps; shift      setup -6.3 ps, hold +7.5 ps; shift hold
                       hold -43.2 / -20.5 ps                   +21.9 / +7.5 ps
detailed route         setup +11.4 ps, hold +8.6 ps; shift     setup +10.5 ps, hold +7.4 ps; shift hold
(extracted)            hold -44.6 / -25.8 ps; 51,063 cells     +25.2 / +7.4 ps; 104,818 cells; 0
                                                               violations; merged to GDS
=====================  ======================================  ======================================

The top routed clean at the new outline, with the core grid held off the partitions and the denser M8 and M9
mesh, and meets setup and hold in both modes against the partition's views.

The partition misses shift hold by 44.6 ps at the slow corner and 25.8 ps at the fast one, from the tree on. Hold
repair at the tree stage did not mend it, and the trial of the RTL before the root clock gates (pair-route-02) met
shift hold on the same flow, so the ends lie on paths that the root gates brought. They have not been read yet.
The top's tree stage inserted about 13,300 hold buffers (8,219 in its main round), twice as many as top-route-04,
also not yet analysed. Neither layout has had idle power, flat timing, scan shift or sign-off.
