release-01: make signoff from a clean checkout of commit 308791a
=================================================================

``make signoff`` in a fresh clone of commit 308791a, with an empty build folder, from 18:10 to 20:33 on
24 December. It built both levels (pair-route-06 and top-route-08), ran sign-off on each with ``--record``, and
ran every project check on the routed netlists. It ended in ``signoff: FAIL: signoff-run-ramie-xsw``: the
partition is signed off, every project check passed, and the top's sign-off run was stopped by the kernel for
want of memory after 56 minutes, with one failed check among those it had reported.

===========================  ============  =========================================================
Step                         Time          Result
===========================  ============  =========================================================
signoff-pair-layout          349 s         passed
signoff-top-layout           925 s         passed
signoff-run-port-pair        2,631 s       SIGNOFF PASS, 28 checks (signoff-pair-03)
flat-timing-pair             272 s         passed (below)
scan-shift-pair              19 s          8 chains flush
signoff-run-ramie-xsw        3,348 s       stopped; 21 checks passed, electrical failed (signoff-top-03)
flat-timing                  1,918 s       passed (below)
scan-shift-top               20 s          40 chains flush
idle-power                   2,509 s       8.55% (9.713 of 113.663 mW), limit 15%
netlist-figures              104 s         7.373 beats per cycle, latency 18 cycles, RTL and netlist
level-report                 1,036 s       passed
===========================  ============  =========================================================

Flat timing across both levels in all four placements, and the partition alone, against sign-off's own figures
for the partition (ps):

===============  ==============  ==============  ================
Session          ramie_xsw flat  port_pair flat  port_pair sign-off
===============  ==============  ==============  ================
func, setup      +79.9           +63.2           +59.1
func, hold       +7.5            +9.4            +9.2
shift, setup     +4154.2         +4094.1         +4099.6
shift, hold      +7.5            +9.4            +9.2
===============  ==============  ==============  ================

The partition's run passed every check (lines 99.5%, branches 99.0%, mutants 90% and 95%, drop 0.28%, no DRC
violation, 22.13 mW, die 26,488 um2 against the goal of 26,600) and wrote its figures to runs/signoff.csv.

The top's run reported, before it was stopped: lock, rebuilt, size, structure, design, bench, placement,
crossings, coverage, equiv, grid, gatesim, mutants, rtl, lvs, power, macros, parasitics, slack, corners and ir
passed, and electrical failed::

  FAIL  electrical   11 of 13 items passed, 2871 s
          fail slew/func/SS: 7 pins over; worst load_slew2703/A 0.3761 ns (at most 0.32), load_slew2702/A 0.3758 ns

The seven pins are the loads and the driver of one net of the scan_en tree, driven by a delay cell
(HB1xp67) that hold repair had put there, 53 um from its loads. Both modes hold scan_en by case analysis, so the
flow's own reports carried no slew on that tree. The route stage now repairs slew with the case-held ports
included (commit f3b3a28). drc, exceptions, clocks, constrained, sdc, routing, levels, goals and record never
ran. The top's run was killed at about 13.6 GB while a second sign-off run of the partition (with ``--release``),
CI and a trial layout ran beside it, which the kernel's log shows::

  Out of memory: Killed process 4697 (python3) total-vm:18086908kB, anon-rss:13567368kB

That load was started by hand beside ``make signoff``, not by it.

Afterwards ``signoff run signoff/port_pair.toml --release -j 3`` on the same partition layout ended in SIGNOFF
PASS with 29 checks, its record check among them against the figures that signoff-pair-03 had written
(signoff-pair-04).
