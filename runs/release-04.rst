release-04: make signoff from a clean checkout of commit 0686cfd (release 1.1)
===============================================================================

``make signoff`` in a fresh clone of commit 0686cfd, with an empty build folder, from 09:29 to 11:53 on 25
December (15 cores, 47 GB). The RTL is that of commit ce13338. Against release-03 the commit changes the top's
partition grid and its ring_clk alignment (run top-route-11) and adds a testbench case for the partition's mutant
survivor 25. The run built both levels from RTL to GDS, ran sign-off on each with ``--record`` and ran every
project check on the routed netlists. It ended in ``signoff: PASS``.

A trial sign-off DRC of the same top layout ran beside the release run until the top's sign-off run reached
19 GB, and was then stopped, so that the release run kept its memory. The release run itself was not disturbed.

===========================  ============  =========================================================
Step                         Time          Result
===========================  ============  =========================================================
signoff-pair-layout          158 s         passed; route stage setup +29.9 ps, hold +6.5 ps, 0 violations
signoff-top-layout           797 s         passed; route stage setup +51.2 ps, hold +8.1 ps, 0 violations
signoff-run-port-pair        2,274 s       SIGNOFF OPEN, 27 passed, goals open (signoff-pair-08)
flat-timing-pair             161 s         passed (below)
scan-shift-pair              15 s          8 chains flush
signoff-run-ramie-xsw        6,186 s       SIGNOFF OPEN, 28 passed, levels and goals open (signoff-top-08)
flat-timing                  1,532 s       passed (below)
scan-shift-top               14 s          40 chains flush, 1,591 to 1,967 flops a chain
idle-power                   1,438 s       8.25% (9.720 of 117.771 mW), limit 15%
netlist-figures              97 s          7.373 beats per cycle, latency 18 cycles, RTL and netlist
level-report                 643 s         passed
===========================  ============  =========================================================

Sign-off's figures (report.json of each run, written to runs/signoff.csv):

=============================  ================  ================
Figure                         port_pair         ramie_xsw
=============================  ================  ================
verdict                        SIGNOFF OPEN      SIGNOFF OPEN
setup slack, func, SS          +30.3 ps          +58.5 ps
hold slack, func, FF           +9.2 ps           +7.6 ps
setup slack, shift, SS         +4045.4 ps        +4159.0 ps
hold slack, shift, FF          +9.2 ps           +7.6 ps
clock skew                     36.4 ps           47.7 ps
die                            219.9 x 123.1 um  350.8 x 513.3 um
die area (goal)                27,073 um2        180,047 um2
                               (26,600, open)    (176,000, open)
synthesized cells              40,187            67,088
placed cells                   51,744            99,542
power, workload window         47.80 mW          313.25 mW
static IR drop                 0.86%             1.64% (VDD), 1.57% (VSS)
DRC violations                 0                 0
lines, branches                99.5%, 99.1%      99.1%, 98.2%
mutants, control               90%, 95%          93.3%, 90%
=============================  ================  ================

The top's open items are its die-area goal and its levels check, which is open because it reads the partition's
report, and that report is open for the partition's die-area goal::

  OPEN  levels       ... build/signoff/port_pair/report.json says OPEN
  OPEN  goals        ... 1.8005e+05 (at most 1.76e+05)
  SIGNOFF OPEN ramie_xsw (not signed off): 28 passed; open: levels, goals

The drop passes at the top with its worst nodes where the partitions are fed, as top-route-11 explains::

  PASS  ir           2 of 2 items passed
        1.6426 % (at most 2), 11.5 mV at u_pair0 (118.584, 445.677)
        1.5726 % (at most 2), 11 mV at u_pair3 (118.584, 63.405)

Sign-off's power for the block (313.25 mW) adds the configuration's ``[power] macro_mw`` (3.0 mW a bank and
0.6 mW a table) to each macro's Liberty power from the activity (about 2.4 mW each). A partition thus counts
14.67 + 13.2 = 27.9 mW of macros beside 19.9 mW of cells (its 47.8 mW, which the top takes from the partition's
report), and the top's sixteen banks count 37.4 + 48.0 = 85.4 mW. The project's own figure reads the macros'
Liberty power alone (95.6 mW for the block). This was read from sign-off's instance power table of the partition
(``power/instances.tsv``); the drop is taken at sign-off's higher figure.

Flat timing across both levels in all four placements (``make flat-timing``), the partition alone
(``make flat-timing-pair``) and sign-off (ps, setup at SS and hold at FF):

===============  ==============  ==============  ================  ================
Session          ramie_xsw flat  ramie_xsw       port_pair flat    port_pair
                                 sign-off                          sign-off
===============  ==============  ==============  ================  ================
func, setup      +46.9           +58.5           +30.9             +30.3
func, hold       +8.1            +7.6            +9.5              +9.2
shift, setup     +4167.6         +4159.0         +4039.0           +4045.4
shift, hold      +8.1            +7.6            +9.5              +9.2
===============  ==============  ==============  ================  ================

Each partition's ring_clk pin comes 30.0, 5.4, 8.8 and 40.3 ps after its clk pin at the fast corner
(``u_pair0`` to ``u_pair3``), with one delay buffer in front of ``u_pair2``'s feed. The level report (both
levels' netlists and parasitics together): utilization 62.2% in each partition and 58.1% in the spine; SLVT
2.6% of the partition's cells, 3.4% of the top's, 2.8% overall; ``clk`` over all 75,112 registers 508.2 ps of
insertion and 74.8 ps of skew at SS, 306.1 ps and 39.7 ps at FF.

Workload power by level, from the project's activity of the workload window at the typical corner with the routed
parasitics (``make idle-power``, mW)::

  workload: mW by level  registers  clock buffers  clock gates  hold buffers  other logic  macros  cells
  u_pair0                    5.629          7.582        1.566         0.403        4.851  14.547  20.033
  u_pair1                    5.673          7.608        1.572         0.409        4.945  14.547  20.207
  u_pair2                    5.670          7.609        1.572         0.400        4.917  14.546  20.168
  u_pair3                    5.670          7.603        1.571         0.416        4.923  14.547  20.183
  top                       10.453          9.018        1.315         0.245       16.166  37.408  37.198

The block draws 117.77 mW in standard cells and 95.59 mW in macros (Liberty) over the 2,000-cycle window; the
idle window draws 9.72 mW of cells, 8.25% of the workload's.

Mutants: the partition's check caught 27 of 30 and 19 of 20, the top's 28 of 30 and 18 of 20 with one more that
sign-off proved equivalent. Survivors are listed in runs/mutants-04.rst.

Not run: sign-off's release bars (``signoff run --release``), which refuse any open item, and the die-area goals
are open at both levels.
