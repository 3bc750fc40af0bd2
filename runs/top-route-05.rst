top-route-05: the top at the new outline (failed in detailed routing)
=====================================================================

A trial of the top RTL of commit b6390ef with the partition of pair-route-02, on the outline of commit faa2e7e:
die 338.9 x 513.3 um (173,949 um2, 1.514 times as tall as wide), spine 114.7 um at 51.9%, partitions on a
0.192 um step with 4.2 um channels. It used the denser grid that signoff-top-02 called for, with M7 straps at
5.4 um over the partitions.

=============  ========================================================================
Stage          Result
=============  ========================================================================
placement      setup +110.0 ps, 73,256 cells; flow drop 1.20% VDD and 1.04% VSS, partitions left out
clock tree     setup +1.7 ps, hold +5.3 ps, 91,012 cells; shift hold +19.0 / +5.3 ps
global route   setup +4.9 ps, hold +6.5 ps; shift hold -3.6 ps slow and -44.1 ps fast
detail route   373 violations left after 4 rounds; extraction stopped on 136 shorts (RCX-0577)
=============  ========================================================================

The violations were 160 V6 cut spacings of the supply (the M6 to M7 vias of the denser M7 straps next to the core
grid's M6 pairs at the partition edges), 103 M6 shorts and 54 M6 end-of-line faults, almost all 0.1 um east of the
partitions' east edge, where the core grid's M6 straps now meet the east pins (the partitions no longer sit on
the 8.64 um grid that had kept the pins between the straps). The fixes in commit 773c296 keep M7 at 10.8 um over
the partitions and hold the core grid 1.08 um off each partition. The shift hold miss at global route was not
analysed and remains for the next run.
