power-01: workload power over the workload window, and the drop at it
======================================================================

Release 1.0 states two workload powers for the same testbench run ``workload``, both from the routed netlists of
release-02 with their parasitics at the typical corner. Sign-off's power check gives 4.61 mW of standard cells a
partition and 11.24 mW at the top (29.7 mW for the block), and ``make idle-power`` gives 113.67 mW. This run reads
both activities and both power tables, finds the cause, and measures the static drop at the block's real power.
Every layout is release-02's (``build/`` of that run), at commit c275b25 with the scripts changed as below.

Cause
-----

Sign-off's power check counts the activity of the whole run, from time zero to the end of the bench at
17,641.764 ns, which holds reset, the ring configuration (125 to 11,797 ns) and the drain as well as the 2,000
workload cycles. The check has an optional window (``[power] from_ns`` and ``to_ns``, which may name a FIGURE
that the run prints), and neither ``signoff/port_pair.toml`` nor ``signoff/ramie_xsw.toml`` sets one. Its report
says so in ``workload_ns = 17641.764`` (report.json of both levels), and the activity run was started without
``+so_from_ns`` or ``+so_to_ns`` (``activity/run.log.cmd``). Through most of that time the sections sleep, so every
gated clock and data net reads a fraction of its workload rate. Sign-off itself is not at fault, and the project's
figure (113.67 mW) is the block's workload power.

The toggle counts prove it. The root gate ``u_lane_root.u_icg`` of ``u_pair0`` passes 4,000 edges of its
output in the 2,352 ns window, which is 1.7007e9 per second, two per 1.176 ns period, so the gate is open for the
whole window. Sign-off's ``activity.tcl`` gives that pin 4.354e8 per second, which is 7,681 edges over
17,641.764 ns. The project's dump from time zero to the window's end holds 7,024 of them, and the 328 cycles of
drain after it add the rest.

=================================================  ==================  ==================  ==================
Net (toggles per second)                           Sign-off, run       Project, window     Sign-off, window
=================================================  ==================  ==================  ==================
``u_pair0`` root gate output ``GCLK``              4.354e8 (7,681)     1.7007e9 (4,000)    1.7007e9
``u_xbar0.out_data[5]`` register output            6.813e7 (1,202)     3.686e8 (867)       3.856e8
``u_egress_buffer0`` bank 0 ``wd_in[5]``           6.813e7 (1,202)     3.686e8 (867)       3.856e8
``u_xbar0.out_data[5]`` clock pin                  2.737e8             1.5425e9            1.5425e9
=================================================  ==================  ==================  ==================

The last column is sign-off's power check run again with the window set, from a configuration outside the
project that includes each level's own and adds ``from_ns = "workload_start_ns"`` and ``to_ns =
"workload_end_ns"``. Its note reads ``activity is counted from 14904 to 17256 ns of the run's 17641.8``. Its
standard-cell power then agrees with the project's within 0.4% in ``u_pair0`` and 1.3% at the top. The data bits
differ by 5% because sign-off starts its registers at zero and its window at 14,904.0 ns, and the project starts
them at random values and cuts at the clock edge 36 ps later.

Both readings by level
----------------------

=========  ==================  =========  ======  ======  =======  ======  ======  ======
Level      Reading             Registers  Clock   Clock   Hold     Other   Cells   Macros
                                          trees   gates   buffers  logic
=========  ==================  =========  ======  ======  =======  ======  ======  ======
partition  sign-off, run       1.171      1.924   0.410   0.191    0.916   4.614   4.319
partition  project, window     5.420      7.343   1.562   0.347    4.652   19.323  14.547
partition  sign-off, window    5.401      7.281   1.556   0.344    4.674   19.257  14.682
top        sign-off, run       3.576      3.988   0.445   0.382    2.848   11.239  8.459
top        project, window     9.904      8.549   1.229   0.724    15.529  35.935  37.408
top        sign-off, window    9.858      8.460   1.223   0.712    15.217  35.472  37.408
=========  ==================  =========  ======  ======  =======  ======  ======  ======

Powers are in mW, each partition row is ``u_pair0``, and the project's three other partitions read 19.47 to 19.49
mW of cells. Macros are the Liberty views' power alone. Sign-off adds the specification's 3.0 mW per
``fakeram_256x128`` and 0.6 mW per ``fakeram7_64x28`` to them (13.2 mW a partition, 48 mW at the top), so its
reports give 17.52 and 144.99 mW of macros at release-02 with the top counting each partition at 22.13 mW.
Sign-off's rows are summed from its ``power/instances.tsv``. Its own clock group (2.334 mW in the partition) is the
clock trees and gates of this table.

The settings of the two readings are the same apart from the window:

=====================  ====================================  =====================================
Setting                Sign-off power check                  ``make idle-power``
=====================  ====================================  =====================================
Window                 0 to 17,641.764 ns (15,001 cycles)    14,904.036 to 17,256.036 ns (2,000)
Corner                 TT Liberty of RVT, LVT and SLVT        TT Liberty of LVT and SLVT
Clock period           1.176 ns (ring 10 ns)                 1.176 ns (ring 10 ns)
Activity               ``activity/activity.tcl``, per pin     ``workload/window.saif``, two dumps
Clocks in the SDC      none, only port loads and drivers     deleted after the SDC is read
Pins annotated         214,850 (partition), 339,930 (top)    1,196,780 of 1,196,780, both levels
=====================  ====================================  =====================================

Fix
---

The project's figure was right and its scripts were not changed in what they measure. ``scripts/idle_power.py``
and ``scripts/idle_power.tcl`` now judge every activity file before power is read and break the power down by
level and kind of cell, which the deleted clocks had hidden (the report's clock group reads 0):

* The window's file must span exactly the run's window, in the scope ``ramie_tb/dut``, with ``clk`` toggling
  twice in every cycle and high for half of the window.
* The power session stops when the activity annotates less than 99% of the pins.
* Each cell's power is written to ``reports/RUN_instances.tsv`` and summed by level into
  ``reports/RUN_breakdown.tsv``, and the sum must equal the report's total within 0.1%.
* ``POWER_ACTIVITY=RUN=FILE`` takes a run's window activity from a file in place of the two dumps.

The idle run's window given as the workload's activity fails::

  idle-power: FAIL: /var/cache/ramie-build/power-01/release-02-idle/idle/window.saif spans 3528.000 ns, not the window's 2352.000 ns (14904.036 to 17256.036 ns)

On release-02's layouts the check passes as before::

  idle-power: workload     2352.0 ns    100.00%        5010       113.670 mW    95.594 mW
  idle-power: idle         3528.0 ns    100.00%          13         9.715 mW     5.156 mW
  idle-power: PASS, idle standard-cell power 8.55% of workload (limit 15%), 1274 s

Against sign-off's 29.7 mW the idle power would have been 32.7% of the workload's, which misread the ratio.

Static drop at the workload's power
-----------------------------------

Sign-off's drop check ran at its own power, so ``make ir-drop`` (``scripts/ir_drop.py`` and
``scripts/ir_drop.tcl``) measures the drop again in OpenROAD's grid analysis. Each cell draws its power over the
workload window from ``workload_instances.tsv``, and each macro the specification's figure in place of its
Liberty's. A partition is fed over its 22 M6 pin shapes, and the top at the flow's 70 bump pads of each rail
(``bumps_VDD.vsrc`` and ``bumps_VSS.vsrc`` of the floorplan), at the typical supply of 0.7 V. The layers take the
kit's resistances per micron at their width, with M8 and M9 as the top's placement takes them. Each partition
carries its own power, and the top carries each partition's total at its instance. The specification's limits
(section Power and routing) are 1% in a partition and 2% at the top.

=========  ========  =========  =========  =====
Level      Power     VDD        VSS        Limit
=========  ========  =========  =========  =====
u_pair0    32.5 mW   0.66%      0.60%      1%
u_pair1-3  32.7 mW   0.67%      0.61%      1%
top        214 mW    2.25%      2.22%      2%
=========  ========  =========  =========  =====

The check FAILS at the top::

  ir-drop: top        VDD   214.000 mW  15.70 mV   2.25%   2.0%
  ir-drop: FAIL: top VDD drops 2.25%, above 2.0%; top VSS drops 2.22%, above 2.0% (245 s)

The sum of the two levels is 2.92% on VDD against 3%, so the budget as a whole holds, but the top's share does
not. The same analysis at sign-off's release-02 powers reads 1.53% on the top's VDD, where sign-off read 1.61%, so
sign-off's own check at the window's power should read about 2.4%. A power table without a partition fails at
once, and one with a cell missing in every thousand fails before any drop is judged::

  ir-drop: FAIL: /var/cache/ramie-build/power-01/workload_instances_cut.tsv holds no cell of u_pair3
  ir-drop: u_pair0 VDD: FAIL: u_pair0 VDD: 50 cells of build/port_pair/final.def have no power in .../u_pair0/powers.tsv, such as _39318_

What was run and what was not
-----------------------------

Commands, from the project's root::

  make idle-power POWER_CPUS=0-5 POWER_THREADS=6
  make idle-power POWER_CPUS=0-5 POWER_THREADS=6 POWER_ACTIVITY=workload=.../idle/window.saif
  make ir-drop POWER_CPUS=0-5 IR_JOBS=3
  signoff run CONFIG --only power -j 3 --out /var/cache/ramie-build/power-01/signoff-pair-window
  signoff run CONFIG --only power -j 3 --out /var/cache/ramie-build/power-01/signoff-top-window

The two sign-off runs took 794 s and 561 s. The windowed top run counted each partition at release-02's 22.13 mW,
so only its own cells and banks are compared above. Sign-off's drop check was not run at the window's power, the
sign-off configurations were not changed, and the top's grid was not changed. Not checked: other corners, the shift
mode, glitch power, and current density.
