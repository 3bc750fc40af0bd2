netlist-figures-01: throughput and latency on the routed netlists
=================================================================

``make netlist-figures`` with the scripts of commit 6443178, at 05:20 on 24 December, on the routed top of
top-route-04 (``build/ramie_xsw/final.def`` written at 04:35, netlist ``build/checks/ramie_xsw.v`` of 04:37) with
the routed partition of pair-route-01 as ``u_pair0`` to ``u_pair3``. The bench of ``tb/`` drives the two netlists
in Verilator with zero delay, the cells modelled from the kit's typical Liberty (LVT and SLVT) and the fakeram
macros by their bench models. Registers start from random values (``+verilator+rand+reset+2``, seed 1), since a
netlist has no initial values and Verilator's zeros could hide a missing reset. The same runs on the RTL, built and
run as sign-off runs them, give the baseline.

Both runs pass on the netlists with exactly the RTL's figures:

===============================  ==========  ======  ===============
Figure                           Netlists    RTL     Goal
===============================  ==========  ======  ===============
``beats_per_cycle``              7.372       7.372   at least 7.2
``first_beat_latency_cycles``    18          18      at most 26
===============================  ==========  ======  ===============

Every egress delivers 0.907 to 0.937 beats per cycle in the ``workload`` window, and every one of the 56 pairs of
``latency`` takes 18 cycles. Apart from Verilator's closing lines, the logs of both runs on the netlists are the
same as on the RTL, line for line. An earlier run with the scripts of c77e381, on the top of top-route-02
(``final.def`` of 01:25), gave the same figures and the same logs.

Report lines::

  netlist-figures: netlist  latency   passes in     27 s, first_beat_latency_cycles 18
  netlist-figures: netlist  workload  passes in     33 s, beats_per_cycle 7.372
  netlist-figures: PASS, both figures meet their goals on the netlist, 33 s

Run time: 33 s for the four runs side by side (the netlist's ``workload`` simulates 0.53 us a second). The
gate-level bench is shared with ``make idle-power`` and traces every net and cell pin. Its build took 1553 s on 6
threads for top-route-02 and 2358 s for top-route-04 on a busier machine (``-O1`` for the model's evaluation code,
``-O0`` elsewhere). Most of it is Verilator's conversion, which peaks at 8.3 GB. One build was stopped by the kernel
for want of memory while other sessions held about 35 GB. Keeping the partition as one model for its four
instances did not lower that peak.

Limits: the figures count cycles, so a zero-delay model can only show a logic difference between netlist and RTL,
never a timing one. Four-state behaviour (X from an unreset register) is not seen, because Verilator has two
states, and only seed 1 was run.
