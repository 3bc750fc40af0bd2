release-07: make signoff from a clean checkout of commit 6d9c5d6 (release 1.2)
==============================================================================

``make signoff`` in a fresh clone of commit 6d9c5d6, with an empty build folder, from 22:59 on 25 December to
00:32 on 26 December, 5,615 s (15 cores, 47 GB). Its flow is that of commit 7315f81, attempt 3 of clock-power-02; the RTL is release
1.1's (ce13338). The run built both levels from RTL to GDS, ran sign-off on each with ``--record``, which writes
the main figures to runs/signoff.csv, and ran every project check on the routed netlists. It ended in ``signoff: PASS``.

Its layouts are those of attempt 3: ``final.def`` and ``final.gds`` of both levels have the same sha256 in both
runs (``port_pair`` GDS 0a261a1fe55a3e46, ``ramie_xsw`` GDS 0d627da743684e08), so every figure of attempt 3 holds
for them, and the hand-off views, written from attempt 3's build, are those of release 1.2.

Sign-off's release bars (``make signoff SIGNOFF_RECORD=--release`` against the figures that this run recorded)
have not been run on release 1.2.

Steps
-----

===========================  ============  =========================================================
Step                         Time          Result
===========================  ============  =========================================================
signoff-pair-layout          128 s         passed; route stage setup +6.2 ps, hold +9.4 ps, 0 violations
signoff-top-layout           512 s         passed; route stage setup -8.0 ps, hold +7.3 ps, 0 violations
signoff-run-port-pair        1,469 s       SIGNOFF PASS, 28 passed (signoff-pair-10)
flat-timing-pair             113 s         passed: func +29.7 / +9.4 ps, shift +4062.8 / +9.4 ps
scan-shift-pair              7 s           8 chains flush
signoff-run-ramie-xsw        4,018 s       SIGNOFF PASS, 30 passed (signoff-top-10)
flat-timing                  1,035 s       passed: func +29.0 / +7.3 ps, shift +3841.8 / +4.3 ps
scan-shift-top               10 s          40 chains flush, 1,591 to 1,967 flops a chain
idle-power                   1,080 s       passed: 9.18% (9.303 of 101.295 mW)
netlist-figures              79 s          7.373 beats per cycle, latency 18 cycles, RTL and netlist
level-report                 540 s         passed
===========================  ============  =========================================================

The top's route stage reads setup 8.0 ps short, on outputs that the partitions drive through the top; sign-off
and flat timing time the same paths as met (runs/clock-power-02).

Workload power by level, from the project's activity of the workload window at the typical corner with the routed
parasitics (``make idle-power``, mW; release 1.1's in brackets)::

  workload: mW by level  registers  clock buffers  clock gates  hold buffers  other logic  macros  cells
  u_pair0                    5.851          4.985        0.588         0.519        4.539  14.547  16.481 (19.887)
  u_pair1                    5.898          5.000        0.589         0.526        4.626  14.547  16.638 (20.058)
  u_pair2                    5.896          5.000        0.589         0.515        4.607  14.546  16.606 (20.028)
  u_pair3                    5.897          4.997        0.588         0.537        4.597  14.547  16.616 (20.038)
  top                       10.536          7.697        0.616         0.656       15.463  37.408  34.967 (37.841)

The workload window draws 101.295 mW of standard cells (release 1.1: 117.837 mW, target at most 106.0 mW) and the
idle window 9.303 mW (10.068 mW), 9.18%. In the idle window a partition draws 0.901 mW (0.988) and the top 5.694
mW (6.108). The level report: utilization 61.4% in each partition and 57.7% in the spine, SLVT 2.1%, 5.9% and
3.4% overall, ``clk`` insertion 563.9 ps slow and 331.2 ps fast over both levels (468.0 and 287.4 in release 1.1).

Sign-off's figures (report.json of each run):

=============================  ================  ================
Figure                         port_pair         ramie_xsw
=============================  ================  ================
verdict                        SIGNOFF PASS      SIGNOFF PASS
checks passed                  28                30
setup slack, func, SS          +27.7 ps          +38.5 ps
hold slack, func, FF           +9.0 ps           +7.0 ps
setup slack, shift, SS         +4068.9 ps        +3860.2 ps
hold slack, shift, FF          +9.0 ps           +7.0 ps
die                            209.5 x 123.1 um  334.3 x 513.3 um
die area (goal)                25,796 um2        171,566 um2
                               (26,600)          (176,000)
synthesized cells              39,046            65,196
placed cells                   51,274            102,523
power, workload window         44.31 mW          297.05 mW
                               (47.69)           (313.49)
static IR drop                 0.74%             1.35% (VDD),
                                                 1.29% (VSS)
DRC violations                 0                 0
lines, branches                99.5%, 99.1%      99.1%, 98.2%
mutants, control               90%, 95%          93.3%, 90%
=============================  ================  ================

Release 1.1's sign-off power in brackets. Both runs passed the lock check (the testbench equals the locked
copy); the record item was not compared, since this run wrote the figures (``--record``). The top's DRC ran on 354
of the die's 1,768 windows. Mutant survivors are release 1.1's: partition 3, 22, 26 and 105, top 5, 11, 100 and
105 (runs/mutants-04.rst).

Pictures: runs/release-07-merged.png (the top from the merged GDS, ``make top-merged-picture``),
runs/release-07-top-route.png and runs/release-07-pair-route.png (the routed levels from their DEF), scaled to 900
pixels.

