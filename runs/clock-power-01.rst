clock-power-01: where release 1.1's workload power goes, and the plan
=====================================================================

Release 1.1 (commit 1ad1b2c, run release-06) draws 117.84 mW of standard cells in the workload window of
``make idle-power`` (typical corner, routed parasitics). Tree buffers and clock gates draw 47.7 mW of it, 40%,
more than all registers together (32.9 mW). This record measures the clock network of that release by level and
by stage of the tree, gives the cause, and weighs the levers before the flow changes.

How it was measured
-------------------

``make clock-stages`` (added with this record), with the build folders set to release-06's, on its layouts and its
workload cell power table
(``build/checks/power/idle/reports/workload_instances.tsv``). ``scripts/clock_census.tcl`` lists every clock net
of each level's ``final.odb`` with its driver and pins; ``scripts/clock_stages.py`` walks each tree from the clock
ports and puts each clock cell into one stage:

- root: buffers on the ungated tree, from the clock port down to the first gates;
- root gates: clock gates on the ungated tree (the instantiated root gates, and inferred gates whose registers are
  behind no other gate);
- mid-tree: buffers behind a root gate, above the next gates;
- fine gates: clock gates behind another gate;
- leaves: buffers behind a fine gate.

Wire capacitance is each net's total in the routed SPEF, pin capacitance the typical Liberty's. A cell's switching
power is that of the net that it drives, wire and pins, so the mid-tree's switching includes the fine gates' clock
pins. The partition's figures are those of ``u_pair0``; the other three differ by under 0.5%.

Release-06, by stage
--------------------

``u_pair0`` (clock network 9.19 mW of its 19.89 mW)::

  stage        cells  by size                                      fan-out  wire fF   pin fF   regs  int mW   sw mW  sum mW
  root            88  BUFx4f_L:35 BUFx12f_L:29 BUFx8_L:12 BUFx6f_L:12     2.7      167      375     56   0.180   0.181   0.361
  root gates      94  ICGx1_SL:53 ICGx1_L:41                           3.0       29      228    231   0.034   0.005   0.039
  mid-tree       559  BUFx12f_L:297 BUFx6f_L:181 BUFx4f_L:73 BUFx8_L:8     6.3     1301     5690   1188   1.842   2.902   4.745
  fine gates    2232  ICGx1_L:1189 ICGx1_SL:1043                       1.6      377     5389   1661   1.193   0.322   1.515
  leaves        1970  BUFx12f_L:1904 BUFx4f_L:59 BUFx6f_L:5 BUFx8_L:2     6.7     2474     7308  12599   1.516   1.013   2.529
  fine gates: 2232, 6.4 registers behind each; count by registers 3:34 4:134 5:152 6:560 7:1348 10:2 23:2
  counts: BUFx12f_L 2230, BUFx4f_L 153, BUFx6f_L 198, BUFx8_L 22, clock gates 2326, hold buffers 4196

``ramie_xsw`` without the partitions (clock network 10.68 mW of its 37.84 mW)::

  stage        cells  by size                                      fan-out  wire fF   pin fF   regs  int mW   sw mW  sum mW
  root           456  BUFx12f_L:139 BUFx6f_L:120 BUFx8_L:114 BUFx4f_L:83     6.4     1729     2771   1992   1.242   1.689   2.931
  root gates     459  ICGx1_SL:306 ICGx1_L:153                         2.2      138     1041    702   0.329   0.165   0.494
  mid-tree       301  BUFx12f_L:284 BUFx4f_L:11 BUFx6f_L:5 BUFx8_L:1     6.5      514     1032   1915   0.717   0.359   1.075
  fine gates    1049  ICGx1_SL:698 ICGx1_L:351                         2.9      373     2504   2525   0.604   0.219   0.823
  leaves        1162  BUFx12f_L:620 BUFx6f_L:323 BUFx4f_L:214 BUFx8_L:5     6.3     2577     6088   5595   2.449   2.910   5.359
  fine gates: 1049, 7.7 registers behind each; count by registers 1:8 3:64 5:416 6:200 7:352 37:8 1880:1
  counts: BUFx12f_L 1043, BUFx4f_L 304, BUFx6f_L 448, BUFx8_L 120, clock gates 1508, hold buffers 10122

Cause
-----

1. **A BUFx12f behind every fine gate.** The tree builder builds a tree on every gated net, and each tree starts
   with the root cell (``-root_buf``, BUFx12f). 1,904 of the partition's 1,970 leaves are such BUFx12f, each
   driving the six or seven registers of one gate (fan-out 6.7); at the top 620 of 1,162. Their internal power is
   1.5 mW a partition, and their 2.44 fF inputs load the gates. The kit's ICGx1 drives 5.8 fF with a 70 ps edge at
   the slow corner, so the builder's slew aim of 32.6 ps at the registers, as its log reports asks for a buffer; the
   registers' own clock pins take 0.49 fF each.
2. **Gates split to seven registers.** Synthesis gave each enable as many ICGx1 as its registers need at seven a
   gate, which is what ICGx1 drives alone: 934 enables became 2,326 gates in the partition, and 718 became 1,508
   at the top. 426 enables of the partition have two gates, and 46 have 19 to 22. Every gate's clock pin, 2.27 fF,
   the same as a BUFx12f's input, takes every edge while its root gate is open, which it is through most of the
   workload: the mid-tree's switching, 2.90 mW a partition, is at the full clock rate (0.42 uW per fF), and
   5,389 fF of its 6,991 fF are fine gates' clock pins. The gates' own internal power adds 1.19 mW.
3. **BUFx12f in the mid-tree.** 297 of its 559 buffers are BUFx12f, at 6.3 loads each; their internal power is
   1.84 mW of the mid-tree's 4.75 mW.
4. The fine gates already sit beside their registers: their output nets carry 0.17 fF of wire each on average,
   so placing them closer gains nothing.

Levers weighed
--------------

=====================================  ========================================================================
Lever                                  Weighed
=====================================  ========================================================================
Tree buffer list and leaf sizes        Taken. A BUFx4f root cell on every tree and BUFx4f at the register
                                       clusters (``-sink_clustering_buffer``), and no BUFx12f in the partition,
                                       whose trees span under 215 um. The spread that hold and timing need is
                                       kept by the same 30 ps skew bound.
Sink clustering                        Taken with the gates: a fine gate of up to eight registers drives them
                                       itself as a leaf of the tree (the rule is in flow/common/leaf_gates.tcl),
                                       and the clusters behind larger gates take up to 24 pins, the fan-out
                                       limit, each behind a BUFx4f.
Fine gates beside their registers      Not taken: they already are (cause 4).
Gates on one enable merged             Taken: synthesis may put up to 48 registers of one enable behind one
                                       gate, and the tree builder builds the tree behind it
                                       with BUFx4f. The partition then has 1,043 gates for 934 enables.
Least register count for a gate        Not taken. A gate costs its clock pin (2.27 fF, about 0.95 uW at the
                                       full rate) and about 0.55 uW inside; a register behind a closed gate
                                       saves its 0.49 fF pin and its own clock power, about 0.5 uW. Gates of
                                       three registers that are closed most of the time about break even, and
                                       the partition has 34 of them (at most 0.05 mW).
Hold repair where the spread           Weighed, not taken first: hold buffers draw 0.38 mW a partition and 0.45
causes it                              mW at the top, 1.9 mW in all, since they sit on data that moves seldom.
                                       The whole saving could not reach a tenth of the target.
Data-path switching (the crossbar's    Kept for a later attempt. The top's other logic draws 16.4 mW, nearly all
unselected sources)                    in cells whose names synthesis flattened, so the cause needs a cone
                                       analysis, and gating it is an RTL change under the locked testbench.
=====================================  ========================================================================

Trials at the tree
------------------

Each trial ran the partition's tree stage (``flow/pair/cts.tcl`` with the option added before the tree) on a
placed partition, and ``scripts/stage_power.tcl`` priced the result with release-06's workload activity of
``u_pair0`` and placement parasitics. On release-06's own routed partition that script gives idle-power's
figures within 4 uW, but 0.12 mW more other logic. On a netlist from new synthesis the activity names only the
registers, gates and ports that keep their names, so those trials priced new logic by propagated activity; the
routed attempts below replace them.

==========================================  =======  =========  ======  =============  ==============  ===========
Trial (placement of)                        Buffers  Clock      Gates   All cells      Setup / hold    Largest
                                                     buffers                           after repair    register
                                                     (mW)       (mW)    (mW)           (ps)            slew (ps)
==========================================  =======  =========  ======  =============  ==============  ===========
release-06 as it is                         2,603    7.76       1.60    20.10          +24.2 / +5.0    39.1
every fine gate a leaf                        686    5.53       1.73    18.12          +14.0 / -1.6    167.4
gates of 16 at most, leaves of 8 or fewer   1,819    5.86       1.08    17.57          +4.6 / +4.4     170.5
gates of 48 at most, leaves of 8 or fewer   2,242    5.41       0.85    16.96          +21.2 / +2.7    100.3
the same, BUFx4f root, no BUFx12f           2,011    4.82       0.77    16.33          +22.7 / +1.1    100.3
==========================================  =======  =========  ======  =============  ==============  ===========

With every gate of 16 a leaf the largest register slew reached 304 ps, so leaves stay at eight registers.

Plan
----

Attempt 1: synthesis with up to 48 registers behind a gate at both levels; at both levels' tree stage a BUFx4f root cell, BUFx4f
at the register clusters, a buffer list without BUFx12f, and fine gates of up to eight registers as leaves.
Judged by ``make idle-power`` on routed layouts of both levels, then by sign-off. The attempts and their tables are
in clock-power-02.
