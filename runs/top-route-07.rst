top-route-07: the top on pair-route-05
=======================================

The top laid out on the views of pair-route-05, with the memory clock taps of commit 4167b49 and the bump rows
and columns centred on the die, at eight threads. It routed clean and was merged to GDS.

===========================  =================  =================
Figure                       top-route-06       this run
===========================  =================  =================
die                          341.8 x 513.3 um   341.9 x 513.3 um
hold buffers at the tree     about 13,300       4,499
setup, slow (extracted)      +10.5 ps           +39.7 ps
hold, fast (extracted)       +7.4 ps            +7.1 ps
shift hold, slow / fast      +25.2 / +7.4 ps    +22.6 / +7.1 ps
cells after routing          104,818            91,705
router violations            0                  0
===========================  =================  =================

The die is 175,501 um2 (goal 176,000) with the spine at 51.9% at the floorplan. Five root gates (four egress
stripes and the allocator) have 1,083 tree buffers below them, and 614 lie above them, most of them feeding the
always-on pair-interface registers. The ring tree has 81.

Sign-off's ``--only lock,power,ir,goals,size`` read 0.93% of drop on VDD and 1.00% on VSS from the 350 bump
points of each rail (limit 2%), and the size check passed at 59,378 cells. The partitions' power was not in that
figure: the partition report given to the run came from another layout, so the run took the partitions from
their Liberty, which states no power. The drop with the partitions' power is measured by the whole sign-off run.

Flat timing of this top with pair-route-05 (flat-timing-04) missed shift hold by 24.3 ps inside ``u_pair0``, on
paths from ``clk`` to ``ring_clk`` registers of the ring node: the top fed each partition's ring_clk pin 30 ps
after its clk pin, outside the window that this partition allows. The aim is now 20 ps ahead (commit 7b941f4).
