clock-power-02: clock tree and gate attempts for release 1.2
============================================================

The attempts that followed the plan of clock-power-01. Each one built both levels' layouts to routing
(``make signoff-pair-layout signoff-top-layout`` at the flow's pinned thread counts) and then ran ``make
idle-power`` on them; attempts 4 to 6 stopped at the top's route. Attempt 3 is the flow of release 1.2 (commit
7315f81), which release-07 recorded and release-08 built and signed off from a clean checkout. Figures are ps (setup at the slow
corner and hold at the fast one, from each stage's own report) and mW of standard cells in the workload window.

What each attempt changed
-------------------------

Attempt 1. Synthesis puts up to 48 registers of one enable behind one gate at both levels: the partition has 1,043
gates for its 934 enables (2,326 before), the top 783 (1,508). At both levels' tree stage each tree starts with a
BUFx4f, register clusters hang on BUFx4f, BUFx12f is left out of the buffer list, and every gate of up to eight
registers that drives only registers is a leaf of the tree, with no buffer behind it.

Attempt 2. The leaf gates also need their registers within a box of 20 um across and up together. In attempt 1
the top had gates whose six registers lay up to 200 um apart, and the tree builder reported a register clock slew
of 541.6 ps there; with the bound the largest was 67.9 ps.

Attempt 3. BUFx12f back in both buffer lists, and a BUFx12f root cell at the top. Without BUFx12f the partition's
insertion delay had grown from 348 ps (release 1.1) to 437 ps, and the top's registers, balanced to the partitions'
pins, then reached 712.6 ps against 504.3 ps.

Attempt 4. A BUFx12f root cell in the partition too; the BUFx4f register clusters, the merged gates and the leaf
gates stay. The partition's insertion delay fell to 321.4 ps and the top's to 512.1 ps.

Attempt 5. Attempt 4 with the top's route stage calling the router again, up to four calls in all, while
violations remain. This was commit 0714f0e; its first clean run stopped at the top's route and is the attempt's
record (the partition's sign-off passed there: setup +59.5 ps, hold +8.9 ps, 44.98 mW).

Attempt 6. Attempt 5 with the route stage's hold repair left out where every end already met the 5 ps margin
(+5.8 ps after the first route), so that no delay cells were padded in after it.

Attempt 7. Attempt 6 taking every signal wire off and routing the whole top again when violations remain.

Results
-------

================  =============  =============  ===============  ===============  ============  =========  ==========
Attempt           Partition      Top            Partition route  Top route setup  Workload      Idle       u_pair0
                  insertion,     insertion,     setup / hold     / hold (ps)      cells (mW)    share      cells (mW)
                  slow (ps)      slow (ps)      (ps)
================  =============  =============  ===============  ===============  ============  =========  ==========
1.1               348.3          504.3          +36.0 / +6.6     +45.3 / +7.3     117.84        8.54%      19.89
1                 398.2          661.9          +34.0 / +9.4     +10.6 / +2.7     98.92         9.20%      15.86
2                 436.9          712.6          +14.8 / +6.0     -372.0 / +6.6    100.40        8.90%      16.20
3                 399.5          615.1          +6.2 / +9.4      -8.0 / +7.3      101.31        9.18%      16.48
4                 321.4          512.1          +36.2 / +5.2     105 violations   not run       not run    not run
5                 321.4          512.1          +36.2 / +5.2     38 violations    not run       not run    not run
6                 321.4          512.1          +36.2 / +5.2     39 violations    not run       not run    not run
7                 321.4          512.1          +36.2 / +5.2     3,722, stopped   not run       not run    not run
================  =============  =============  ===============  ===============  ============  =========  ==========

The 1.1 row is release-06's. The last column is ``u_pair0``; the other three partitions differ from it by under 1%.

Attempt 1 met every stage but left top gates with slow edges (above). Attempt 2's top failed setup by 372 ps on
outputs that the partitions drive through the top (``u_pair2/proto_tx_data`` to ``dp1_tx_data``): hold repair had
put delay cells on them against the top registers' late clock, and after legalizing one of them drove 46.6 fF of
wire at an 886 ps edge. Attempt 3's top missed setup by 8.0 ps on the same outputs, each behind eight delay cells
(about 400 ps): the output's window runs from the top's reference register, and the later the top's tree, the more
hold delay those outputs need and the less setup is left. Attempt 4 brought both trees back to release 1.1's
insertion, and its top met setup by +43.8 ps and hold by +5.8 ps on the first route; the hold padding after it put
387 delay cells among the crossbar's output registers (x about 260 um, y 300 to 330 um), and one call of the
router left 105 violations there, most of them shorts on M5 and M6. They lie along the M7 straps at x = 263.2 and
274.0 um, where the M6 to M7 via arrays take M6 tracks. Called again (attempt 5), the router came down to 38 and
stayed. Without the padding (attempt 6) the nets of the slew repair alone still left 45, then 39. Routing every
net again on the same global routes (attempt 7) left 3,722 after one call, and the run was stopped. The hotspot
comes with attempt 4's top placement, which follows from its partition views: attempts 1 to 3 routed clean there.

Attempt 3 was therefore taken. Its top's own route report misses setup by 8.0 ps, but sign-off's timing of the
same layout (``signoff run --only slack,electrical``) read +38.5 ps setup and +7.0 ps hold at the top and +27.7 ps
and +9.0 ps in the partition, and flat timing across both levels (``make flat-timing``) read +29.0 ps setup and
+7.3 ps hold in func, +3841.8 ps and +4.3 ps in shift. Release 1.1's top read +45.3 ps in its route report
against +57.5 ps at sign-off; the flow's report is the more pessimistic on outputs that the partitions drive
through the top.

Attempts 2 to 4 cost power against attempt 1: the span bound took 3 gates off the leaves in the partition and 47
at the top, and BUFx12f root cells on the partition's 613 gates with trees cost about 0.7 mW a partition (attempt 4
priced by ``scripts/stage_power.tcl`` on its routed partition with attempt 3's workload activity: 17.25 mW against
16.57 mW on attempt 3's own partition).

Attempt 3 by stage
------------------

``make clock-stages`` on attempt 3's layouts and its workload window, against clock-power-01's tables of release
1.1 (clock network 9.19 mW in ``u_pair0`` and 10.68 mW at the top)::

  clock-stages: u_pair0
    stage        cells  by size                                      fan-out  wire fF   pin fF   regs  int mW   sw mW  sum mW
    root            94  BUFx4f_L:70 BUFx8_L:13 BUFx6f_L:8 BUFx12f_L:3     2.0      139      222     56   0.133   0.125   0.258
    root gates      41  ICGx1_SL:22 ICGx1_L:19                           2.6       16       73     74   0.016   0.005   0.022
    mid-tree       506  BUFx4f_L:302 BUFx12f_L:110 BUFx6f_L:78 BUFx8_L:16     5.4     1058     3482   1345   1.184   1.807   2.991
    fine gates    1002  ICGx1_SL:648 ICGx1_L:354                         3.2      446     1913   2595   0.503   0.043   0.545
    leaves        2114  BUFx4f_L:2037 BUFx6f_L:55 BUFx12f_L:17 BUFx8_L:5     6.3     4069     7510  11665   0.782   0.948   1.730
    clock network                                                                5.546 mW
    fine gates: 1002, 14.2 registers behind each
    counts: BUFx12f_L 130, BUFx4f_L 2394, BUFx6f_L 141, BUFx8_L 34, clock gates 1043, hold buffers 5491
  clock-stages: ramie_xsw
    stage        cells  by size                                      fan-out  wire fF   pin fF   regs  int mW   sw mW  sum mW
    root           594  BUFx4f_L:343 BUFx8_L:101 BUFx12f_L:99 BUFx6f_L:51     4.7     1544     2260   1992   1.204   1.418   2.622
    root gates     198  ICGx1_SL:185 ICGx1_L:13                          4.5      167      526    798   0.117   0.044   0.161
    mid-tree       229  BUFx4f_L:200 BUFx12f_L:26 BUFx8_L:2 BUFx6f_L:1     8.6      616     1123   1819   0.335   0.455   0.790
    fine gates     585  ICGx1_SL:487 ICGx1_L:98                          3.8      346     1399   1970   0.349   0.087   0.436
    leaves        1063  BUFx4f_L:752 BUFx12f_L:186 BUFx6f_L:100 BUFx8_L:25     7.1     2797     5345   6150   1.751   2.531   4.282
    clock network                                                                8.290 mW
    fine gates: 585, 13.9 registers behind each
    counts: BUFx12f_L 311, BUFx4f_L 1293, BUFx6f_L 152, BUFx8_L 128, clock gates 783, hold buffers 13718

The partition's mid-tree now drives 1,913 fF of gate clock pins instead of 5,389 fF, and its leaves are BUFx4f.
Hold repair put more delay cells in than in release 1.1: 5,491 a partition (4,196) and 13,718 at the top
(10,122). They draw 0.52 and 0.66 mW (0.38 and 0.45), so the tree's saving pays for them many times over, but the
cause, the tree's new spread between neighbouring registers, is not analysed here.
