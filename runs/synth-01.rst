synth-01: first syntheses and the choice of PATH_SLOTS
======================================================

The requirements leave ``PATH_SLOTS`` free between 8 and 24 and ask for the value that comes nearest the
plan's estimates of 24,000 cells per partition and 17,000 at the top. Both levels were first synthesized
with 16 slots, at the slow corner with fine clock gating and no scan. The partition hardly follows the slot
count, because its size sits in the per-block state of the queue managers and in the egress stages. The
top's allocator and path state grow with it. Eight slots come nearest at both levels, and commit aa48fb4 set
``PATH_SLOTS`` to 8 (``SLOT_W`` 3, ``PATH_W`` 6).

Before the choice, trial syntheses of the partition with a scratch copy of the package gave these counts,
macros included (the cell counts are quoted in commit aa48fb4):

==========  ==========  =========
Slots       cells       registers
==========  ==========  =========
8           37,603      15,099
16          40,985      15,646
24          41,408      16,193
==========  ==========  =========

Results
-------

Partition at 16 slots: ``make pair-synth`` with the partition RTL of flow commit 3138314. Partition at 8
slots: ``make pair-synth`` on the inputs of commit fd8c2f9, whose partition RTL is that of aa48fb4. Top at
16 slots: the first top synthesis (``make top-synth``), on the top RTL before its commit 8d8b560, with the
partition as a black box timed from its placed view. Top at 8 slots: the synthesis of run top-place-06
(commit 9009de1, after the reworks below).

=======================  ==============  ==============  ==============  ==============
Figure                   partition, 16   partition, 8    top, 16         top, 8
=======================  ==============  ==============  ==============  ==============
standard cells           39,696          37,677          84,161          55,647
logic cells              21,738          20,298          70,288          44,880
flops                    15,644          15,127          12,414          9,678
clock gates              2,305           2,243           1,314           1,002
buffers / ties           8 / 1           8 / 1           144 / 1         85 / 2
SLVT share               0.4%            0.3%            11.6%           4.0%
cell area                7,575 um2       7,228 um2       11,013 um2      7,394 um2
macro area               5,793 um2       5,793 um2       22,472 um2      22,472 um2
cell estimate            24,000          24,000          17,000          17,000
=======================  ==============  ==============  ==============  ==============

The top's macro area counts its 16 egress banks. The four partitions are macros of the top as well and are
left out. Lines from ``build/port_pair/synth_counts.json`` at 8 slots::

  "cells": 37677,
  "logic_cells": 20298,
  "flops": 15127,
  "clock_gates": 2243,
  "slvt_share": 0.0025,
  "cell_area_um2": 7228.08,

With the allocator and path state kept as whole units (commit ef70c1f), the top at 16 slots came to 85,550
cells and 10,982 um2, of which the allocator held 36,184 cells and the path state 24,025. That count is the
one the specification's size section uses.

Misses against the estimates
----------------------------

The partition stays 57% above its estimate of 24,000 cells at any slot count. Its flops sit in the queue
managers (4,804 a side at 8 slots), which keep 128 blocks of 7-bit links and packet records for each
adapter, and in the egress stages (1,894 a side), mainly the 8-beat skid buffers and the reverse maps. It
passes the sign-off size check (1.5 x 48,000 = 72,000 cells) with room.

The top misses its estimate of 17,000 cells by a factor of 3.3. The head selection picks one path for each
of the 64 ingress and egress pairs, and the path state keeps the count mirror, head, attributes and credit
counter of every path. The sign-off size check counts every cell but buffers and ties against
1.5 x 34,000 = 51,000. Three attempts have not brought the top under it: the slot count, an allocator that
looks the weight up once per accept, marks offered paths from the registered grants and searches by first
set bit from a registered round-robin mask, and a path state that decodes each credit return once per
egress.

=================================  =======  =======  =========  ==========
Attempt                            commit   top      allocator  path state
=================================  =======  =======  =========  ==========
16 slots, units kept whole         ef70c1f  85,550   36,184     24,025
8 slots                            aa48fb4  59,638   21,134
allocator reworked                 88b6f68  55,438   17,422     12,940
path state reworked                535d2b9  55,278              12,637
the same with the partition views  9009de1  55,647   17,505     12,949
=================================  =======  =======  =========  ==========

The counts of the middle three rows were taken without the partition timing views and are quoted from
commits 88b6f68 and 535d2b9. At 9009de1 the top has 55,560 cells besides buffers and ties, 4,560 over the
check, which is its best figure so far.

Not checked
-----------

Every slack figure of synthesis is an estimate of the layout (+12 ps for the top at 16 slots and +6 ps
for each level at 8 slots, at 1,176 ps). The 24-slot count rests on one trial with a scratch
package and an earlier partition RTL, and no top synthesis was run at 24 slots. Scan flops are not yet
counted in any of these figures.
