signoff-top-01: the top's first whole sign-off run
==================================================

The whole sign-off run of ``ramie_xsw`` (``signoff run signoff/ramie_xsw.toml --record -j 6``, with
``-D pair_report=`` naming the partition's passing report of signoff-pair-01) on the routed top of run top-route-04,
with the sources of commit e736b0e, from a clean clone of that commit. It ended in SIGNOFF FAIL after 3 h 24 min:
26 checks passed, size is open on its pending row, power and ir stopped with an error, and frozen, antenna, rebuilt,
faults and record had nothing to judge. It wrote the top's figures to runs/signoff.csv.

Two earlier starts did not finish. The first, on top-route-03, was stopped by hand once flat timing showed that
layout's ring input hold miss. The second was stopped by the kernel for want of memory at 24 minutes, while four
flat timing sessions and a gate-level bench build ran beside it; ``make signoff`` now runs its steps one at a time.
The second start had already failed ``crossings`` on five unlisted functional paths from ring_clk chain ends to
``scan_out[7]``, ``[15]``, ``[23]``, ``[31]`` and ``[39]``, and on a shift-mode reset entry that matched nothing.
Both were mended in the configuration (commit e736b0e) before this run.

Report lines::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  OPEN  size         1 of 2 items passed, 101 s
          fail cells: 55367 cells (at most 51000), buffers and ties aside; 34000 planned [open: 55,560 cells in synthesis, buffers and ties aside, ag...
  PASS  design       14 of 14 items passed, 107 s
  PASS  structure    7 of 7 items passed, 110 s
  PASS  bench        16 of 16 items passed, 199 s
  N/A   antenna      the kit has no antenna rules
  PASS  coverage     7 of 7 items passed, 261 s
  PASS  equiv        6 of 6 items passed, 577 s
  PASS  crossings    6 of 6 items passed, 803 s
  PASS  placement    4 of 4 items passed, 815 s
  PASS  gatesim      24 of 24 items passed, 1156 s
  PASS  grid         7 of 7 items passed, 1158 s
  PASS  rtl          7 of 7 items passed, 1806 s
  PASS  mutants      2 of 2 items passed, 3177 s
  PASS  lvs          7 of 7 items passed, 3448 s
  PASS  parasitics   3 of 3 items passed, 4771 s
  PASS  electrical   13 of 13 items passed, 4771 s
  PASS  slack        36 of 36 items passed, 4774 s
  PASS  corners      11 of 11 items passed, 4776 s
  PASS  macros       11 of 11 items passed, 7690 s
  PASS  drc          3 of 3 items passed, 8178 s
  PASS  exceptions   3 of 3 items passed, 10897 s
  PASS  clocks       16 of 16 items passed, 10898 s
  PASS  constrained  19 of 19 items passed, 10898 s
  PASS  sdc          21 of 21 items passed, 10902 s
  ERROR power        0 of 1 items passed, 11245 s
          error run: power.macro_mw: fakeram7_64x28 must be a macro of the layout, with a power above zero
  ERROR ir           0 of 1 items passed, 11245 s
          error run: power.macro_mw: fakeram7_64x28 must be a macro of the layout, with a power above zero
  PASS  routing      5 of 5 items passed, 12032 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF FAIL ramie_xsw (not signed off): 26 passed; failed: power, ir; open: size; not applicable: frozen, antenna, rebuilt, faults, record

================================  ==============================
Figure                            signoff-top-01
================================  ==============================
setup slack (sign-off's figure)   +58.3 ps
hold slack (sign-off's figure)    +4.3 ps
setup slack, shift, SS            +4347.6 ps
timed endpoints, exceptions       52,112, 10 (186 ends excepted)
synthesized cells                 55,367 (buffers and ties aside)
================================  ==============================

Power and ir stop on ``power.macro_mw`` of the locked limits, which gives ``fakeram7_64x28`` 0.6 mW at the top. That
macro is the HopID table inside each partition, and the top's layout holds ``port_pair`` as one macro, so the check
refuses the entry. The limit cannot be changed by the project, so both stand in signoff/pending under rows that begin
with 'tool:'. The flow's own drop analysis from the bump points, at the place stage that this layout builds on, gives
1.47% on VDD and 1.50% on VSS against the top's 2%. The workload power of each partition is that of signoff-pair-01.

The top is timed with the partitions' Liberty views, not flat (run flat-timing-03 covers that), and paths through
the banks rest on their typical-only views, so their slack is an estimate. ASAP7 has no LVS deck, so lvs traced the
GDS's metal and vias to the cells' pins and took ``port_pair`` by its pins. The mutants check left three survivors
in this run's bench, of which two are equivalent (see the README).
