signoff-pair-01: the partition signed off
=========================================

The whole sign-off run of ``port_pair`` (``signoff run signoff/port_pair.toml --record``) on the routed
partition of run pair-route-01, with the sources of commit 7bc991c, ended in SIGNOFF PASS: 27 checks
passed, and frozen, antenna, rebuilt, levels, goals, faults and record had nothing to judge. It wrote the
figures in runs/signoff.csv.

An earlier whole run on the same layout failed three checks, each mended before this run:

=============  ===========================================  ================================================
Check          Failure                                      Fix
=============  ===========================================  ================================================
structure      latch ``scan_lockup_7`` not listed           the lockup latches listed under ``[[allow]]``
crossings      ``u_ring_node.ring_out_data[2]`` (ring_clk)  a functional-mode entry for scan outputs, which
               to ``scan_out[7]`` (clk) in func             only shift mode reads
mutants        24 of 30 caught over all modules (bar 26)    the partition's bench list took the every_slot
                                                            run, and every_slot gained cases
=============  ===========================================  ================================================

Report lines::

  PASS  slack        36 of 36 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS port_pair: 27 passed

=============================  ==========================
Figure                         signoff-pair-01
=============================  ==========================
setup slack, func, SS          +44.9 ps
hold slack, func, FF           +7.9 ps
clock latency / skew           314 ps / 24 ps
synthesized / placed cells     37,969 / 53,639
utilization                    63.3%
power, workload run            36.7 mW (27.7 mW macros)
static IR drop                 0.74% (limit 1%)
=============================  ==========================

The partition's views were written from this layout (make pair-views) for the top. Paths through the
banks and tables rest on their typical-only views, so their slack is an estimate.
