release-02: make signoff from a clean checkout of commit a344b1d
=================================================================

``make signoff`` in a fresh clone of commit a344b1d, with an empty build folder on a new machine (15 cores,
47 GB), from 22:10 on 24 December to 00:03 on 25 December, with nothing else running beside it. It built both
levels from RTL to GDS, ran sign-off on each with ``--record``, ran every project check on the routed netlists,
and ended in ``signoff: PASS``. Both levels are signed off: ``SIGNOFF PASS port_pair: 28 passed`` and
``SIGNOFF PASS ramie_xsw: 30 passed``. Commit 2b981f9 adds the figures that the two runs wrote to
runs/signoff.csv, and nothing else.

===========================  ============  =========================================================
Step                         Time          Result
===========================  ============  =========================================================
signoff-pair-layout          169 s         passed; stage reports equal pair-route-06's
signoff-top-layout           542 s         passed; route stage setup +75.5 ps, hold +7.5 ps, 0 violations
signoff-run-port-pair        1,569 s       SIGNOFF PASS, 28 checks (signoff-pair-05)
flat-timing-pair             167 s         passed (below)
scan-shift-pair              10 s          8 chains flush
signoff-run-ramie-xsw        4,353 s       SIGNOFF PASS, 30 checks (signoff-top-05)
flat-timing                  1,135 s       passed (below)
scan-shift-top               12 s          40 chains flush, 1,405 to 1,904 flops each
idle-power                   1,220 s       8.55% (9.715 of 113.670 mW), limit 15%
netlist-figures              58 s          7.373 beats per cycle, latency 18 cycles, RTL and netlist
level-report                 577 s         passed
===========================  ============  =========================================================

The commit differs from release-01's (308791a) in the flow alone: the top's route stage repairs slew on the
case-held scan_en tree (f3b3a28), and the stage scripts take the router's own options from the hook file in
tools/ (43e3cea, 761b4aa). The partition came out with the same stage figures as in release-01, and the top
with the same as top-route-08.

Sign-off's figures (report.json of each run, written to runs/signoff.csv):

=======================  ================  ================
Figure                   port_pair         ramie_xsw
=======================  ================  ================
setup slack, func, SS    +59.1 ps          +81.2 ps
hold slack, func, FF     +9.2 ps           +7.2 ps
setup slack, shift, SS   +4099.6 ps        +4140.9 ps
hold slack, shift, FF    +9.2 ps           +7.2 ps
clock skew               31.1 ps           49.3 ps
die                      215.1 x 123.1 um  341.9 x 513.3 um
die area                 26,488 um2        175,501 um2
synthesized cells        38,508            59,266
placed cells             49,879            92,565
power (workload)         22.13 mW          156.23 mW
static IR drop           0.28%             1.61%
DRC violations           0                 0
lines, branches          99.5%, 99.0%      99.1%, 98.2%
mutants, control         90%, 95%          93.3%, 85%
=======================  ================  ================

The top's power and drop include the four partitions, whose power the top's run takes from the partition's
report. The die-area goals (26,600 and 176,000 um2) pass at both levels.

Flat timing across both levels in all four placements (``make flat-timing``), the partition alone
(``make flat-timing-pair``) and sign-off (ps, setup at SS and hold at FF):

===============  ==============  ==============  ================  ================
Session          ramie_xsw flat  ramie_xsw       port_pair flat    port_pair
                                 sign-off                          sign-off
===============  ==============  ==============  ================  ================
func, setup      +79.9           +81.2           +63.2             +59.1
func, hold       +7.5            +7.2            +9.4              +9.2
shift, setup     +4154.4         +4140.9         +4094.1           +4099.6
shift, hold      +7.5            +7.2            +9.4              +9.2
===============  ==============  ==============  ================  ================

Flat timing and sign-off agree within 1.3 ps of setup and 0.3 ps of hold at the top, and within 4.1 ps and
0.2 ps at the partition, in func; the shift-mode setup figures are 4 ns from the limit.

The top's run, as it printed its checks (excerpt)::

  PASS  size         2 of 2 items passed, 52 s
  PASS  bench        16 of 16 items passed, 110 s
  PASS  placement    4 of 4 items passed, 180 s
  PASS  crossings    5 of 5 items passed, 210 s
  PASS  coverage     7 of 7 items passed, 218 s
  PASS  equiv        6 of 6 items passed, 270 s
  PASS  gatesim      24 of 24 items passed, 977 s
  PASS  rtl          7 of 7 items passed, 1034 s
  PASS  lvs          7 of 7 items passed, 1258 s
  PASS  electrical   13 of 13 items passed, 1290 s
  PASS  slack        36 of 36 items passed, 1293 s
  PASS  corners      11 of 11 items passed, 1293 s
  PASS  power        4 of 4 items passed, 1606 s
  PASS  mutants      2 of 2 items passed, 1792 s
  PASS  drc          3 of 3 items passed, 3720 s
  PASS  clocks       16 of 16 items passed, 3985 s
  PASS  sdc          21 of 21 items passed, 3988 s
  PASS  ir           2 of 2 items passed, 4326 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS ramie_xsw: 30 passed; not applicable: frozen, antenna, faults, record

The rtl check's note stands as printed: 16 of 39,384 compare points (the path state's discard counter) rest on
20,000 random cycles, not on a proof. The mutants check lists five survivors at the top (6, 11, 95, 99 and 104),
the same as in mutants-02: 95 is proved equivalent by ``make model-proofs``, and runs/mutants-02.rst argues the
other four.

The level report (both levels' netlists and parasitics together): utilization 62.0% in each partition and
58.1% in the spine; SLVT 2.8% of the partition's cells, 7.7% of the top's, 4.4% overall; ``clk`` over all
71,600 registers 485.2 ps of insertion and 49.2 ps of skew at SS, 293.6 ps and 30.8 ps at FF.

Memory: the top's sign-off run reached about 17 GB beside flat timing and the idle-power run; nothing else ran.

Release bars (signoff-pair-06, signoff-top-06)
----------------------------------------------

In the same clone, after commit 2b981f9 had added the recorded figures, ``signoff run signoff/port_pair.toml
--release -j 6`` and ``signoff run signoff/ramie_xsw.toml --release -j 8 -D pair_report=...`` (the partition
report of release-02) ran side by side on the same layouts, from 00:05 on 25 December. The record check compares
each run's main figures with runs/signoff.csv::

  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS port_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  (finished 00:39)

  PASS  drc          3 of 3 items passed, 4162 s
  PASS  routing      5 of 5 items passed, 4802 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS ramie_xsw: 31 passed; not applicable: frozen, antenna, faults
  (finished 01:25)

Hand-off
--------

``make handoff`` wrote the top's timing views (slow, typical, fast, one session each) from the routed top of
release-02 and copied both levels' views with their manifests: 9 files for ``port_pair`` and 10 for
``ramie_xsw``. Its abstract check (``make lef-check``, scripts/lef_check.py, added in commit 61de7c9) passed on
both abstracts and saw each of its eight broken copies fail::

  lef-check: pass  size 341.928 x 513.270 um equals the DEF's die
  lef-check: pass  2329 pins equal the DEF's in name, direction, use and shape
  lef-check: pass  every pin shape lies on metal of its layer in the GDS
  lef-check: PASS: build/handoff/views/ramie_xsw.lef is true of build/ramie_xsw/final.def and
             build/ramie_xsw/final.gds (every broken copy failed), 251 s
  lef-check: PASS: build/port_pair/port_pair.lef is true of build/port_pair/final.def and
             build/port_pair/final.gds (every broken copy failed), 21 s

Sign-off's own lef check serves only the kinds cells and analog on sky130 and IHP; a pending row
``port_pair:lef`` is refused as no check of a block configuration. The item is open as the tool row
``lef_abstracts`` in signoff/pending, and the project's check stands in for it.
