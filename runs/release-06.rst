release-06: make signoff with the release bars from a clean checkout of commit 1ad1b2c (release 1.1)
====================================================================================================

``make signoff SIGNOFF_RECORD=--release`` in a fresh clone of commit 1ad1b2c, with an empty build folder, from
15:06 to 16:49 on 25 December (15 cores, 47 GB). The RTL is that of commit ce13338. Against release-04 the commit
changes the outline (run die-area-01) and the merge of the partition's layout into the top's (below). The run
built both levels from RTL to GDS, ran sign-off on each with its release bars, which compare the main figures
with runs/signoff.csv, and ran every project check on the routed netlists. It ended in ``signoff: PASS``.

Release-05 before it
--------------------

Run release-05, ``make signoff`` with ``--record`` from a clean checkout of commit de66d26 (the same design and
flow without the merge fix), built the same layouts: every stage and figure below came out the same in both
runs. The partition read SIGNOFF PASS with 28 checks passed, and every project check passed, but the top failed
one DRC rule::

  FAIL  drc          3 of 4 items passed, 3966 s
        fail rule/M6.AUX.3: 3 of 'M6 may not bend' at (310.07, 379.86) in ramie_xsw, (312.13, 379.86) in
        ramie_xsw, (312.23, 379.86) in ramie_xsw; stock blocks have none
  SIGNOFF FAIL ramie_xsw (not signed off): 29 passed; failed: drc

The three points lie on the bottom edge of a VSS strap on M6 at y = 379.856 um, over the top edge of stripe 1's
banks, where the banks' M5 straps end and their M5 to M6 vias stand half on the strap. The top's DEF gives that
via, ``VIA56_1_2_66_58``, an M6 enclosure of 0.064 um, inside the strap. The partition's DEF has a via of the same
name with an enclosure of 0.098 um, and the layout writer merged the two cells, so every copy of the top's via
in the merged GDS carried both shapes and reached 17 nm below the strap: 64 corners on that one strap, of which
the deck's windows met three. Release-04's partition had no via with a name of the top's, so the fault was new
with the changed partition grid, not with the top. Commit ca3f051 renames every cell of the partition's layout
that is neither ``port_pair`` nor a library cell (``flow/top/partition_cells.py``) before the top merges it.
On release-05's layouts the merged top then has no M6 corner of that kind, and no via name of the two DEFs
differs in content in the merge.

The release bars need figures recorded by a run of their own, so commit 1ad1b2c adds release-05's
runs/signoff.csv, and release-06 ran the bars against it.

Steps
-----

===========================  ============  =========================================================
Step                         Time          Result
===========================  ============  =========================================================
signoff-pair-layout          175 s         passed; route stage setup +36.0 ps, hold +6.6 ps, 0 violations
signoff-top-layout           518 s         passed; route stage setup +45.3 ps, hold +7.3 ps, 0 violations
signoff-run-port-pair        1,635 s       SIGNOFF PASS, 29 passed, release bars (signoff-pair-09)
flat-timing-pair             147 s         passed (below)
scan-shift-pair              12 s          8 chains flush
signoff-run-ramie-xsw        4,414 s       SIGNOFF PASS, 31 passed, release bars (signoff-top-09)
flat-timing                  1,112 s       passed (below)
scan-shift-top               11 s          40 chains flush, 1,591 to 1,967 flops a chain
idle-power                   1,234 s       8.54% (10.068 of 117.837 mW), limit 15%
netlist-figures              120 s         7.373 beats per cycle, latency 18 cycles, RTL and netlist
level-report                 558 s         passed
===========================  ============  =========================================================

Sign-off's figures (report.json of each run):

=============================  ================  ================
Figure                         port_pair         ramie_xsw
=============================  ================  ================
verdict                        SIGNOFF PASS      SIGNOFF PASS
setup slack, func, SS          +44.8 ps          +57.5 ps
hold slack, func, FF           +9.2 ps           +7.0 ps
setup slack, shift, SS         +4029.0 ps        +4155.9 ps
hold slack, shift, FF          +9.2 ps           +7.0 ps
die                            214.3 x 123.1 um  340.0 x 513.3 um
die area (goal)                26,381 um2        174,504 um2
                               (26,600)          (176,000)
synthesized cells              40,187            67,186
placed cells                   51,622            101,194
power, workload window         47.69 mW          313.49 mW
static IR drop                 0.74% (VDD),      1.30% (VDD),
                               0.67% (VSS)       1.49% (VSS)
DRC violations                 0                 0
lines, branches                99.5%, 99.1%      99.1%, 98.2%
mutants, control               90%, 95%          93.3%, 90%
=============================  ================  ================

The release bars compared each run's figures with the record::

  PASS  record       25 of 25 items passed, 0 s
  SIGNOFF PASS port_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  PASS  drc          3 of 3 items passed, 3818 s
        note: the deck ran on 354 of the die's 1768 windows; --seed draws others
  PASS  record       25 of 25 items passed, 0 s
  SIGNOFF PASS ramie_xsw: 31 passed; not applicable: frozen, antenna, faults

The deck ran on as many windows as in release-05 (354 of 1,768), and the rule M6.AUX.3 passed.

The top's worst drop is where the partitions are fed, as top-route-11 explains, now on the partitions' centre
line at x = 110.592 um::

  drop/VDD  1.3033 % (at most 2), 9.12 mV at u_pair0 (110.592, 447.297)
  drop/VSS  1.4856 % (at most 2), 10.4 mV at u_pair3 (110.592, 65.025)

Flat timing across both levels in all four placements (``make flat-timing``), the partition alone
(``make flat-timing-pair``) and sign-off (ps, setup at SS and hold at FF):

===============  ==============  ==============  ================  ================
Session          ramie_xsw flat  ramie_xsw       port_pair flat    port_pair
                                 sign-off                          sign-off
===============  ==============  ==============  ================  ================
func, setup      +46.2           +57.5           +42.7             +44.8
func, hold       +7.3            +7.0            +9.7              +9.2
shift, setup     +4175.0         +4155.9         +4023.1           +4029.0
shift, hold      +7.3            +7.0            +9.7              +9.2
===============  ==============  ==============  ================  ================

The global route put four delay buffers in front of ``u_pair3``'s ring_clk feed, which then came +1.7 ps after
its clk pin at the fast corner, and none in front of the others (+44.4, +32.6 and +13.4 ps). The level report
(both levels' netlists and parasitics together): utilization 62.1% in each partition and 57.9% in the spine;
SLVT 3.1% of the partition's cells, 7.2% of the top's, 4.4% overall; ``clk`` over all 75,112 registers 468.0 ps
of insertion and 68.8 ps of skew at SS, 287.4 ps and 39.4 ps at FF.

Workload power by level, from the project's activity of the workload window at the typical corner with the routed
parasitics (``make idle-power``, mW)::

  workload: mW by level  registers  clock buffers  clock gates  hold buffers  other logic  macros  cells
  u_pair0                    5.624          7.650        1.589         0.375        4.648  14.547  19.887
  u_pair1                    5.668          7.675        1.596         0.381        4.738  14.547  20.058
  u_pair2                    5.665          7.676        1.596         0.373        4.718  14.546  20.028
  u_pair3                    5.666          7.671        1.595         0.387        4.720  14.547  20.038
  top                       10.274          9.372        1.346         0.450       16.399  37.408  37.841

The idle window draws 10.07 mW of cells, 8.54% of the workload's 117.84 mW (release-04: 8.25%).

Mutants: the same survivors as in release-04 (runs/mutants-04.rst).

Hand-off
--------

``make handoff`` in the same clone, beside the top's sign-off run, wrote the top's timing views (one session a
corner) and copied both levels' views with their manifests: 9 files for ``port_pair`` and 10 for ``ramie_xsw``.
Its abstract check passed on both::

  lef-check: pass  size 339.984 x 513.270 um equals the DEF's die
  lef-check: pass  2329 pins equal the DEF's in name, direction, use and shape
  lef-check: PASS: build/handoff/views/ramie_xsw.lef is true of build/ramie_xsw/final.def and
             build/ramie_xsw/final.gds (every broken copy failed), 190 s
  lef-check: PASS: build/port_pair/port_pair.lef is true of build/port_pair/final.def and
             build/port_pair/final.gds (every broken copy failed), 11 s

``make pin-order`` and ``make top-merged-picture`` wrote doc/pin_order.rst and runs/release-06-merged.png from
the same layouts.
