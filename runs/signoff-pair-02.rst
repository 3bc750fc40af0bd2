signoff-pair-02: the partition with the root clock gates
========================================================

The whole sign-off run of ``port_pair`` (``signoff run signoff/port_pair.toml -j 4``, without ``--record``) on the
routed partition of pair-route-05, with the sources of commit 8530aa7, took 75 minutes and ended in SIGNOFF FAIL:
27 checks passed, and two failed.

::

  FAIL  crossings    4 of 5 items passed, 620 s
          fail other/u_ring_node.*: u_ring_node.*, scan_out*: matches no crossing that an earlier entry has not taken
  FAIL  record       14 of 21 items passed, 0 s
          fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_first_beat_latency_after_idle_cycles
          fail power_mw: 22.004, recorded as 36.718 (within 0.734)

The crossings entry named scan outputs driven from the ring node's flops, which no chain ends on since the ring's
flops sit inside the first chain; it was removed at both levels (commit 7fd6dd5). The record failed on figures
that the root clock gates and the new outline changed (power 22.0 mW against 36.7 mW, setup +91.4 ps against
+44.9 ps, cell area 9,709 um2 against 9,954 um2) and on the new after-idle latency figure, which no run had
recorded. ``make signoff`` now records each level's figures (commit 308791a).

Among the figures: 7.373 beats per cycle, first-beat latency 18 cycles and 19 after idle, lines 99.5% and
branches 99.0%, mutants 90% and 95%, drop 0.27%, no DRC violation, hold +9.4 ps at the fast corner.
