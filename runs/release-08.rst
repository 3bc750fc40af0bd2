release-08: make signoff on release 1.3's RTL, constraints and flow, with --record
==================================================================================

``make signoff`` in a working tree at commit 47e677c, on 26 December from 10:46 to 14:29 (15 cores, 47 GB). The
tree held release 1.3's RTL (frozen at ddb541d), constraints and flow; the commit that became release 1.3 adds
only testbench cases, documents and sign-off reasons to it. The layouts had been built by ``make
signoff-pair-layout signoff-top-layout`` in the same tree at 10:08 to 10:44, so the run found them current. It ran
sign-off on each level with ``--record``, which writes the main figures to runs/signoff.csv, and every project
check on the routed netlists, CI and other jobs running beside it for its first hour. It ended in ``signoff:
PASS``.

Steps
-----

===========================  ============  =========================================================
Step                         Time          Result
===========================  ============  =========================================================
xcheck                       0 s           passed: 530 cycles, no unknown control output
signoff-pair-layout          7 s           current; route stage setup +27.8 ps, hold +7.1 ps, 0 violations
signoff-top-layout           16 s          current; route stage setup +34.6 ps, hold +7.2 ps, 0 violations
signoff-run-port-pair        2,724 s       SIGNOFF PASS, 28 passed (signoff-pair-11)
flat-timing-pair             433 s         passed: func +25.5 / +26.9 / +9.2 ps, shift +3934.6 / +26.9 / +9.2 ps
scan-shift-pair              22 s          8 chains flush
signoff-run-ramie-xsw        10,664 s      SIGNOFF PASS, 30 passed (signoff-top-11)
flat-timing                  3,376 s       passed: func +34.6 / +23.7 / +7.2 ps, shift +4039.6 / +23.7 / +7.2 ps
scan-shift-top               21 s          40 chains flush
idle-power                   2,543 s       passed: 8.74% (8.781 of 100.440 mW)
netlist-figures              176 s         7.373 beats per cycle, latency 18 cycles, RTL and netlist
level-report                 1,207 s       passed
===========================  ============  =========================================================

Flat timing gives setup at SS, then hold at SS and at FF. The layout steps' figures are those of the layout run
at 10:08 to 10:44.

Workload power by level, from the project's activity of the workload window at the typical corner with the routed
parasitics (``make idle-power``, mW; release 1.2's in brackets)::

  workload: mW by level  registers  clock buffers  clock gates  hold buffers  other logic  macros  cells
  u_pair0                    5.798          4.719        0.613         0.500        4.601  14.547  16.231 (16.481)
  u_pair1                    5.845          4.731        0.614         0.508        4.689  14.547  16.386 (16.638)
  u_pair2                    5.842          4.731        0.614         0.498        4.657  14.546  16.342 (16.606)
  u_pair3                    5.843          4.729        0.613         0.516        4.659  14.547  16.361 (16.616)
  top                       10.182          7.933        0.586         0.480       15.957  37.408  35.138 (34.967)

The workload window draws 100.440 mW of standard cells (release 1.2: 101.295 mW) and the idle window 8.781 mW
(9.303 mW), 8.74%. In the idle window a partition draws 0.882 to 0.890 mW (0.901) and the top 5.245 mW (5.694).
The top draws 0.17 mW more in the workload, the partitions 0.25 mW less each. The level report: utilization
61.2% in each partition and 57.8% in the spine, SLVT 2.1%, 8.8% and 4.4% overall, ``clk`` insertion 587.0 ps slow
and 349.1 ps fast over both levels with 69.2 and 48.1 ps of skew (release 1.2: 563.9 and 331.2, 81.8 and 62.2).

Sign-off's figures (report.json of each run):

=============================  ================  ================
Figure                         port_pair         ramie_xsw
=============================  ================  ================
verdict                        SIGNOFF PASS      SIGNOFF PASS
checks passed                  28                30
setup slack, func, SS          +24.4 ps          +54.5 ps
hold slack, func, SS           +26.6 ps          +23.1 ps
hold slack, func, FF           +9.1 ps           +6.9 ps
setup slack, shift, SS         +3940.6 ps        +4058.1 ps
hold slack, shift, FF          +9.1 ps           +6.9 ps
die                            209.5 x 123.1 um  335.0 x 513.3 um
die area (goal)                25,796 um2        171,954 um2
                               (26,600)          (176,000)
synthesized cells              38,883            66,915
placed cells                   50,397            103,110
power, workload window         44.09 mW          296.37 mW
static IR drop                 0.74%             1.34% (VDD),
                                                 1.29% (VSS)
DRC violations                 0                 0
lines, branches                99.1%, 98.7%      99.2%, 98.3%
mutants, control               90%, 95%          93.3%, 80%
=============================  ================  ================

Both runs passed the lock check; the record item was not compared, since this run wrote the figures
(``--record``). The top's DRC ran on 354 of the die's 1,768 windows. Mutant survivors: partition 3, 22, 26 and
105, as in release 1.2; top 5 and 11, and control mutants 96, 100, 107 and 112.

``make handoff`` then wrote the hand-off views from these layouts, and both abstracts passed the project's
abstract check, each of its eight broken copies failing.

A clean clone of commit 9624e9c (release 1.3's RTL, constraints and flow) with an empty build folder then ran ``make
signoff-pair-layout signoff-top-layout`` from 14:31 to 14:57. Its ``final.def`` and ``final.gds`` of both levels have
the same sha256 as release-08's (``port_pair`` DEF caba3a6ca0c5ec5a, GDS c13ad00c75fc3ea7; ``ramie_xsw`` DEF
127862ac9a5b973e, GDS daee541fde2dd432), so the layouts that sign-off passed here are those that a clean checkout
builds. Sign-off and the project's checks were not run in that clone.

Pictures: runs/release-08-merged.png (the top from the merged GDS, ``make top-merged-picture``),
runs/release-08-top-route.png and runs/release-08-pair-route.png (the routed levels from their DEF), scaled to 900
pixels.
