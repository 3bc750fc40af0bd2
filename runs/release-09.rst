release-09: make signoff with the release bars from a clean checkout of release 1.3
===================================================================================

``make signoff SIGNOFF_RECORD=--release`` in a clean clone of commit a717b84 with the locked limits copied in and
an empty build folder, on 26 December from 16:20 to 19:45 (15 cores, 47 GB). Commit a717b84 holds release 1.3
(commit fc78e04) with the figures that run release-08 recorded in runs/signoff.csv, and only documents, the
pin order, pictures and run records beside them.
The run built both levels from RTL to GDS, ran sign-off on each level with its release bars, which compare the
run's figures with runs/signoff.csv and allow no open item, and ran every project check on the routed netlists.
Nothing else ran beside it. It ended in ``signoff: PASS``.

A first attempt, started at 15:17 in another clean clone of a717b84, was stopped. Its top sign-off run was
killed by the kernel for want of memory 322 s after it started, while a CI run was building beside it. Its
partition steps had passed (layout 326 s, sign-off 2,755 s, flat timing 444 s, scan shift 21 s), and its top
layout passed in 1,869 s. The run below was then started in a fresh clone with an empty build folder, with no
other job beside it.

Steps
-----

===========================  ============  =========================================================
Step                         Time          Result
===========================  ============  =========================================================
xcheck                       0 s           passed
signoff-pair-layout          265 s         built from RTL to GDS
signoff-top-layout           1,531 s       built from RTL to GDS
signoff-run-port-pair        2,491 s       SIGNOFF PASS, 29 passed, release bars (signoff-pair-12)
flat-timing-pair             366 s         passed: func +25.5 / +26.9 / +9.2 ps, shift +3934.6 / +26.9 / +9.2 ps
scan-shift-pair              25 s          8 chains flush
signoff-run-ramie-xsw        9,529 s       SIGNOFF PASS, 31 passed, release bars (signoff-top-12)
flat-timing                  3,194 s       passed: func +34.6 / +23.7 / +7.2 ps, shift +4039.6 / +23.7 / +7.2 ps
scan-shift-top               16 s          40 chains flush
idle-power                   1,902 s       passed: 8.74% (8.781 of 100.440 mW)
netlist-figures              162 s         7.373 beats per cycle, latency 18 cycles, RTL and netlist
level-report                 1,206 s       passed
===========================  ============  =========================================================

Flat timing gives setup at SS, then hold at SS and at FF.

Layouts
-------

The ``final.def`` and ``final.gds`` of both levels have the same sha256 as those of release-08 and of the clean
clone of run layout-clean-01::

  port_pair  final.def  caba3a6ca0c5ec5a...   final.gds  c13ad00c75fc3ea7...
  ramie_xsw  final.def  127862ac9a5b973e...   final.gds  daee541fde2dd432...

The pin order written from this run's ``final.def`` by the pin order script equals doc/pin_order.rst but for its
line that names the time and commit of the run. The hand-off views, the pin order and the integration notes
therefore describe this layout. ``make handoff``, run afterwards in the same checkout, wrote the hand-off views
from it, and both abstracts passed the project's abstract check, each of its eight broken copies failing.

Sign-off's figures
------------------

Both runs passed the lock check and the record check (25 of 25 figures within 2% of runs/signoff.csv), and the
goals check. Every figure that release-08 also gave is the same:

=============================  ================  ================
Figure                         port_pair         ramie_xsw
=============================  ================  ================
verdict                        SIGNOFF PASS      SIGNOFF PASS
checks passed                  29                31
setup slack, func, SS          +24.4 ps          +54.5 ps
hold slack, func, SS           +26.6 ps          +23.1 ps
hold slack, func, FF           +9.1 ps           +6.9 ps
setup slack, shift, SS         +3940.6 ps        +4058.1 ps
hold slack, shift, FF          +9.1 ps           +6.9 ps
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

Sign-off's log of the top ends::

  PASS  drc          3 of 3 items passed, 7004 s
  PASS  routing      5 of 5 items passed, 9330 s
  PASS  exceptions   3 of 3 items passed, 9471 s
  PASS  clocks       16 of 16 items passed, 9471 s
  PASS  constrained  19 of 19 items passed, 9472 s
  PASS  sdc          21 of 21 items passed, 9478 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       25 of 25 items passed, 0 s
  SIGNOFF PASS ramie_xsw: 31 passed; not applicable: frozen, antenna, faults

The top's DRC ran on 354 of the die's 1,768 windows, as in release-08. The mutant survivors are those of
release-08 (partition 3, 22, 26 and 105; top 5, 11, 96, 100, 107 and 112), since the bench at a717b84 is release
1.3's. The figures of the project's checks (flat timing, idle power, the netlist figures and the level report)
equal release-08's to the last digit printed.
