top-cts-01: the top's clock trees on the routed partition's views
=================================================================

The first clock tree stage of the top (``make top-cts``, 6 min 49 s on 8 threads), on a top synthesized and placed
against the views of the routed partition (``make pair-views``, 19 s for the three corners side by side). It builds
the trees of ``clk`` and ``ring_clk`` with clock wires estimated on M5, hangs the 16 egress banks on their buffer's
gated register tree behind a BUFx4f each, reads the SDC again against the built tree and repairs setup, then hold in
the functional and shift modes.

Partition clocks. The partition views now carry the routed partition's clock insertion as clock tree paths (275 to
325 ps slow, 166 to 191 ps fast), and the tree builder takes them as the insertion delay of each partition's clock
pin. It reached the four ``clk`` pins about 190 ps into the tree and delayed the top's 9,577 registers to a mean of
518 ps, so the pins lead the top's registers by 321 to 331 ps slow and 189 to 199 ps fast, against the partition's
own mean insertion of 293 and 177 ps (the SDC helper's figure). The partition's registers thus come 28 to 38 ps
slow and 12 to 22 ps fast after the top's. ``ring_clk`` leads by 127 ps and 85 ps against 117 and 72.

Banks. The banks' clock pins sit behind each egress buffer's clock gate, not on the port's net as in the partition,
so the leaves are sought below the gate's net; each bank hangs 7 to 17 um from its leaf driver.

Report lines::

  cts_tree: clk at slow: 9577 registers, insertion delay 518.4 mean, 510.0 to 576.6 ps, spread 66.6 ps
  cts_tree: clk at slow: u_pair0/clk 188.6 ps, 329.8 ps ahead of the top's registers (mean 518.4 ps)
  cts_tree: clk at fast: u_pair0/clk 120.3 ps, 196.8 ps ahead of the top's registers (mean 317.1 ps)
  cts_tree: setup WNS -35.8 ps, TNS -262.0 ps (slow), hold WNS -53.0 ps (fast), 76019 cells (6.8% SLVT)
  cts: setup WNS 0.3 ps, TNS 0.0 ps (slow), hold WNS 5.1 ps (fast), 90542 cells (6.9% SLVT)
  cts: shift hold WNS 19.3 ps (slow), 5.1 ps (fast)

==============================  ==================  ==================  ==================
Figure                          placement           tree, no repair     after repair
==============================  ==================  ==================  ==================
clocks                          ideal               propagated          propagated
setup WNS, slow                 -19.5 ps            -35.8 ps            +0.3 ps
setup TNS, slow                 -19.5 ps            -262.0 ps           0
hold WNS, fast                  -10.2 ps            -53.0 ps            +5.1 ps
shift hold WNS, slow / fast     --                  -64.6 / -53.0 ps    +19.3 / +5.1 ps
cells                           74,447              76,019              90,542
cell area                       10,226.8 um2        10,552.4 um2        12,161.0 um2
SLVT share                      6.0%                6.8%                6.9%
==============================  ==================  ==================  ==================

The placed top misses setup at ``scan_out[7]`` by 19.5 ps: the partition's view gives 505 ps from ``ring_clk`` to its
``scan_out[7]``, and 12 BUFx6f carry it 350 um to the south edge against the 300 ps scan budget; the repair at global
route brought it to +101 ps. Hold repair added about 14,000 cells, most at the bank inputs, which need 50 ps of hold,
and on shift paths; the rows beside the banks are packed, so some hold cells took setup slack back.

Not checked: the shift mode times the partitions by their functional views, which are written with ``scan_en`` at 0.
