release-03: make signoff from a clean checkout of commit ce13338 (release 1.1)
===============================================================================

``make signoff`` in a fresh clone of commit ce13338, with an empty build folder, from 05:53 to 07:23 on 25
December (15 cores, 47 GB). It built both levels from RTL to GDS, ran sign-off on each with ``--record`` and ran
every project check on the routed netlists. It ended in ``signoff: FAIL: signoff-run-ramie-xsw flat-timing``.

The top's sign-off run was stopped by the kernel for want of memory 290 s in: a separate sign-off DRC session of
an earlier trial layout ran beside the release run, on top of flat timing's two sessions (the kernel's log:
``Out of memory: Killed process 22200 (python3) ... anon-rss:16842388kB``). That session was stopped, and the
same make target (``make signoff-run-ramie-xsw``) ran again in the same clone on the same layouts from 06:37 to
07:57 (4,780 s), beside the rest of the release run. Its result is the top's sign-off below (signoff-top-07).
Flat timing failed on its own: shift-mode hold, below.

===========================  ============  =========================================================
Step                         Time          Result
===========================  ============  =========================================================
signoff-pair-layout          186 s         passed; route stage setup +29.9 ps, hold +6.5 ps, 0 violations
signoff-top-layout           857 s         passed; route stage setup +36.0 ps, hold +7.2 ps, 0 violations
signoff-run-port-pair        1,684 s       SIGNOFF OPEN, 27 passed, goals open (signoff-pair-07)
flat-timing-pair             218 s         passed (below)
scan-shift-pair              8 s           8 chains flush
signoff-run-ramie-xsw        290 s         killed for memory; run again in 4,780 s: SIGNOFF FAIL, 27 passed, ir failed, goals open (signoff-top-07)
flat-timing                  1,075 s       FAILED: shift hold -1.8 ps (below)
scan-shift-top               11 s          40 chains flush, 1,591 flops in the top's chains
idle-power                   1,205 s       8.33% (9.817 of 117.851 mW), limit 15%
netlist-figures              108 s         7.373 beats per cycle, latency 18 cycles, RTL and netlist
level-report                 553 s         passed
===========================  ============  =========================================================

Sign-off's figures (report.json of each run, written to runs/signoff.csv):

=============================  ================  ================
Figure                         port_pair         ramie_xsw
=============================  ================  ================
verdict                        SIGNOFF OPEN      SIGNOFF FAIL
setup slack, func, SS          +30.3 ps          +40.5 ps
hold slack, func, FF           +9.2 ps           +7.1 ps
setup slack, shift, SS         +4045.4 ps        +4139.2 ps
hold slack, shift, FF          +9.2 ps           +7.1 ps
clock skew                     36.4 ps           46.4 ps
die                            219.9 x 123.1 um  350.8 x 513.3 um
die area (goal)                27,073 um2        180,047 um2
                               (26,600, open)    (176,000, open)
synthesized cells              40,187            67,088
placed cells                   51,744            98,780
power, workload window         47.80 mW          313.31 mW
static IR drop                 0.86%             **2.63%** (VDD), 2.38% (VSS)
DRC violations                 0                 0
lines, branches                99.5%, 99.1%      99.1%, 98.2%
mutants, control               86.7%, 95%        90%, 90%
=============================  ================  ================

Sign-off's power now counts the workload run's window (14,904 to 17,256 ns of the run's 28,705.6), which its
note states, as the configurations set since commit 9db7617 ask. The top's power and drop include the four
partitions' power from the partition's report. Sign-off counts 27.9 mW of macro power a partition, where the
project's reading of the macros' Liberty power is 14.5 mW; that difference was not traced further.

The top's drop fails its 2% share::

  FAIL  ir           0 of 2 items passed, 4140 s
          fail drop/VDD: 2.6349 % (at most 2), 18.4 mV at u_pair0 (118.584, 445.677)
          fail drop/VSS: 2.3769 % (at most 2), 16.6 mV at u_pair3 (118.584, 63.405)
  SIGNOFF FAIL ramie_xsw (not signed off): 27 passed; failed: ir; open: levels, goals

The worst points are the partitions' M6 pins, as in run power-01 on release 1.0's grid (2.25% there with the
project's analysis at 32.5 mW a partition; sign-off takes 47.8 mW). Commit cece74c ran the M8 and M9 mesh at
6.4 um for that finding, which lowered the drop in the spine but not at the partitions' pins, so the drop lies
between the M6 pins and M8: the M6 to M7 cuts and the M7 straps at 10.8 um over each partition. A trial sign-off
of power and drop on the trial layouts before this run read 1.00% (VSS) with its worst point in the spine, from a
partition report written by a run of the power and drop checks alone; why the partitions' pins did not show there
was not found. The miss stands in signoff/pending as ``ramie_xsw:ir``.

Flat timing across both levels in all four placements (``make flat-timing``), the partition alone
(``make flat-timing-pair``) and sign-off (ps, setup at SS and hold at FF):

===============  ==============  ==============  ================  ================
Session          ramie_xsw flat  ramie_xsw       port_pair flat    port_pair
                                 sign-off                          sign-off
===============  ==============  ==============  ================  ================
func, setup      +46.9           +40.5           +30.9             +30.3
func, hold       +7.2            +7.1            +9.5              +9.2
shift, setup     +4152.5         +4139.2         +4039.0           +4045.4
shift, hold      **-1.8**        +7.1            +9.5              +9.2
===============  ==============  ==============  ================  ================

The shift-mode hold miss of flat timing (``build/checks/flat_timing/shift_fast_hold.rpt``)::

  Startpoint: u_pair3/u_ring_node.access_addr[9]$_DFFE_PP_ (clocked by ring_clk)
  Endpoint: u_pair3/u_ring_node.cfg_addr[9]$_SDFFE_PP0P_ (clocked by clk)
                        269.3  269.3   clock network delay (propagated)
     1    0.7    7.6   11.8  345.2 v u_pair3/hold6477/Y (HB1xp67_ASAP7_75t_L)
                        333.3  333.3   clock network delay (propagated)
                               -1.8   slack (VIOLATED)

Two endpoints miss by 1.8 ps (``cfg_addr[9]`` and ``cfg_addr[12]``) and five more pass by 0.2 to 2.7 ps, all on
ring node flops of ``u_pair3``. In shift mode the tester drives ``clk`` and ``ring_clk`` in phase, so the ring
node's crossing is timed, and the top's ``ring_clk`` reaches ``u_pair3`` first: the level report gives ring_clk
insertions of 357.0, 331.8, 316.9 and 289.3 ps at ``u_pair0`` to ``u_pair3`` (fast corner), where ``clk`` reaches
all four at about 333 ps. The partition alone was closed for its port budgets and passes (+9.5 ps). The flops
take their scan input while scan_en is held at 1, so these D pins capture nothing during shift, but the check
counts every timed pin. Release-02 read +7.5 ps on another path. The miss stands in signoff/pending
(``flat_timing_shift_hold``); balancing ``ring_clk`` against ``clk`` at each partition, or an exception for the
D pins in shift mode with its reason, is the next step.

The level report (both levels' netlists and parasitics together): utilization 62.2% in each partition and 57.9%
in the spine; SLVT 2.6% of the partition's cells, 6.4% of the top's, 3.8% overall; ``clk`` over all 75,112
registers 501.7 ps of insertion and 70.5 ps of skew at SS, 306.2 ps and 49.9 ps at FF.

Workload power by level, from the project's activity of the workload window at the typical corner with the routed
parasitics (``make idle-power``, mW)::

  workload: mW by level  registers  clock buffers  clock gates  hold buffers  other logic  macros  cells
  u_pair0                    5.629          7.582        1.566         0.403        4.866  14.547  20.048
  u_pair1                    5.673          7.608        1.572         0.409        4.937  14.547  20.199
  u_pair2                    5.670          7.609        1.572         0.400        4.932  14.546  20.183
  u_pair3                    5.670          7.603        1.571         0.416        4.926  14.547  20.187
  top                       10.534          9.486        1.276         0.244       15.711  37.408  37.252

The block draws 117.85 mW in standard cells and 95.59 mW in macros (Liberty), 213.4 mW in all, over the
2,000-cycle window; the idle window draws 9.82 mW of cells, 8.33% of the workload's.

Mutants: the partition's check caught 26 of 30 and 19 of 20; the top's 27 of 30 and 18 of 20, with one more that sign-off proved equivalent. Survivors are listed in
runs/mutants-03.rst.

Not run: sign-off's release bars, which refuse any open item, and the die-area goals are open at both levels.
