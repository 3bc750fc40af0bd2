idle-power-01: idle standard-cell power on the routed netlists
==============================================================

``make idle-power`` with the scripts of commit 6443178, from 04:40 on 24 December, on the routed top of
top-route-04 (``build/ramie_xsw/final.def`` and ``route.spef`` written at 04:35, netlist of 04:37) with the routed
partition of pair-route-01 as ``u_pair0`` to ``u_pair3``, each with the partition's SPEF read under its instance
path.

The testbench runs ``workload`` and ``idle`` on the gate-level bench of netlist-figures-01, which traces every net
and cell pin. Each run must first pass on the netlists and print its window (``FIGURE <run>_start_ns`` and
``_end_ns``). Verilator's SAIF counts from time zero to the end of the run, so each run is then repeated twice with
a dump that ends it 0.1 ns before the window's first rising edge and 0.1 ns before its last, and the window's
activity is the difference of the two dumps. That window holds exactly the run's cycles (3,000 idle, 2,000
workload) and the clock counts check it (6,000 and 4,000 toggles of ``clk``). The bench holds ``scan_en`` and
``scan_in`` low.

Power is reported by OpenSTA at the typical corner (TT Liberty of LVT and SLVT, the macros' typical view), with
both levels' parasitics and the port settings of the functional SDC. The SDC's clocks are removed after it is read,
because power gives every pin of a clock network its clock's full rate and ignores the annotation there. With the
clocks kept, a gated branch would count as running and the idle run would lose most of its gating.

The check FAILS: idle standard-cell power is 27.98% of workload, against the limit of 15%. Every clock gate is
closed through the idle window, so the gating shows in the activity, and what remains is the ungated part.

=========  ==========  =========  ================  ==============  =========
Run        Window      Pins       Clock gates       Standard cells  Macros
                       annotated  passing clock
=========  ==========  =========  ================  ==============  =========
workload   2,000 cyc   100%       4,986 of 10,030   114.675 mW      95.594 mW
idle       3,000 cyc   100%       0 of 10,030       32.081 mW       60.054 mW
=========  ==========  =========  ================  ==============  =========

All 1,219,893 cell pins are annotated from the window's activity in both runs. The check requires 99%, because an
unannotated pin would take a default rate and, in the idle run, count as busy. Of the idle 32.1 mW, 26.4 mW falls
in combinational cells (13.3 mW of it switching, 12.4 mW internal) and 5.6 mW in sequential cells, with 0.9 mW of
leakage in all.

A session in sta with the same netlists, parasitics, SDC and idle window then summed the idle power by kind of
cell, with the filters that ``scripts/power_breakdown.tcl`` holds (the script was written from that session
afterwards and has not been run itself):

===========================================  ======  ============
Cells                                        Count   Idle
===========================================  ======  ============
clock tree buffers (clkbuf, clkload, feeds)  11,519  21.345 mW
clock gates (ICG*)                           10,030  3.443 mW
registers (DFF*, SDF*)                       70,186  5.635 mW
hold buffers (HB*)                           54,133  0.522 mW
everything else                                      about 1.1 mW
===========================================  ======  ============

Two thirds of the idle power is the clock trees above the closed gates: with about one fine gate for every seven
registers, the trees reach every gate's clock pin and keep toggling at the full rate while every gate is closed.
The registers' 5.4 mW of internal power shows that some registers still receive a clock in the idle window, which
this session did not count. Meeting 15% needs the clock stopped nearer its roots in idle, by coarse gates above the
fine ones, which is an RTL and clock-tree change beyond this run.

Report lines::

  idle-power: workload: 4986 of 10030 clock gates pass the clock
  idle-power: idle: 0 of 10030 clock gates pass the clock
  idle-power: workload     2352.0 ns    100.00%        4986       114.675 mW    95.594 mW
  idle-power: idle         3528.0 ns    100.00%           0        32.081 mW    60.054 mW
  idle-power: FAIL: idle standard-cell power is 27.98% of workload, above 15% (2125 s)

Run time: 2125 s after the bench was built (2358 s, shared with netlist-figures-01). The six simulations take 3
minutes side by side. OpenSTA takes 32 minutes, of which each ``report_power`` with parasitics takes about 15.

Limits: the activity has zero delay, so glitches are not counted, and power is that of a single typical corner,
one seed and one idle window. An unreset register starts from a random
value rather than X. Macro power is the fakeram models' view, which has no idle state, and is given for
information only.

Failures on the way: the first run stopped when the top was routed again during it (top-route-03 and then
top-route-04 were written at 04:00 and 04:35), and OpenSTA printed 159,679 warnings of SPEF lines naming cells that
the netlist lacked (``instance hold108812:A not found``). The script now stops at the first such line and fails
when a netlist is newer than the bench or any input changes during the run. On a bad input, the RTL bench in place
of the gate-level one, which writes no activity file, the check fails::

  idle-power: FAIL: workload: no activity file build/checks/power/bad_input/workload/before.saif

Not checked: the shift mode, other corners, seeds and idle windows, and power with glitches.
