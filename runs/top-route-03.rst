top-route-03: ring_clk fed to each partition shortly after its clk
==================================================================

Flat timing of top-route-02 (run flat-timing-01) failed shift-mode hold by 3.3 ps at the fast corner, from
``u_pair0/u_ring_node.core_up`` (``clk``) into ``u_pair0/u_ring_node.u_core_up_sync.meta`` (``ring_clk``). The
partition alone keeps 109 ps on that path. The loss came from the top's ring_clk tree, which balanced the
partitions' ``ring_clk`` pins against the top's own 117 ring registers, 400 um of tree from the south port. The pins
therefore switched 74 to 95 ps (fast) and 124 to 143 ps (slow) after the partitions' ``clk`` pins. The partition's
shift constraints time both clocks from pins that switch together, and its three crossing paths keep 45 ps
(``ring_clk`` to ``clk``) and 109 ps (``clk`` to ``ring_clk``) of hold at the fast corner alone. So each
``ring_clk`` pin must come between about 45 ps before and 109 ps after its ``clk`` pin, less the on-chip variation
on the two top branches.

The clock tree stage (``flow/top/cts.tcl``) now gives each partition's ``ring_clk`` pin a ``BUFx12f`` of its own
after the tree is built. The buffer sits beside the driver of a ring_clk tree net, and of the nets whose arrival
suits, the one that lands the pin nearest 30 ps after the ``clk`` pin at the fast corner feeds it
(``partition_ring_offset`` in ``flow/top/route_settings.tcl``). Every stage report now gives each pin's offset. A
first try put the buffer at the pin and fed it from the tree's root net, and the 400 um wire on the root delayed
the whole ring_clk tree by 160 ps, so that run was stopped.

``make top-gds top-route-picture`` from placement (commit 3b39f4c, 4 threads): clock tree 14 min 20 s beside other
jobs, global route, detailed route, fill and GDS 6 min 48 s.

Report lines::

  cts: u_pair0/ring_clk fed from clknet_3_1_0_ring_clk by u_pair0_ring_clk_feed20804, 33.0 ps from the aim of +30.0 ps against clk at the fast corner
  cts: u_pair1/ring_clk fed from clknet_3_2_0_ring_clk by u_pair1_ring_clk_feed20805, 1.2 ps from the aim of +30.0 ps against clk at the fast corner
  route: u_pair0 ring_clk at fast: +30.1 ps against its clk pin
  route: u_pair3 ring_clk at slow: +58.6 ps against its clk pin
  route: 0 violations left
  route: setup WNS 44.4 ps, TNS 0.0 ps (slow), hold WNS 5.3 ps (fast), 98308 cells (10.2% SLVT), cell area 12919.0 um2, core 186277.8 um2
  route: shift hold WNS 19.1 ps (slow), 5.3 ps (fast)

Offset of each ``ring_clk`` pin after its ``clk`` pin, fast / slow corner:

============  =================  =================  =================
Instance      top-route-02       tree (placement)   routed, extracted
============  =================  =================  =================
``u_pair0``   +94.6 / +143.0 ps  +64.1 / +79.9 ps   +30.1 / +43.7 ps
``u_pair1``   +92.4 / +137.1 ps  +29.5 / +42.8 ps   +26.2 / +37.6 ps
``u_pair2``   +81.0 / +129.3 ps  +33.4 / +36.3 ps   +12.9 / +14.0 ps
``u_pair3``   +73.7 / +124.5 ps  +64.4 / +85.8 ps   +39.5 / +58.6 ps
============  =================  =================  =================

================================  ==============  ==============
Figure                            top-route-02    top-route-03
================================  ==============  ==============
setup WNS, slow (extracted)       +38.5 ps        +44.4 ps
hold WNS, fast                    +4.9 ps         +5.3 ps
shift hold WNS, slow / fast       +11.0 / +4.9    +19.1 / +5.3
global route overflow             0               0
router violations                 0               0
wire length                       1,051,862 um    1,050,871 um
cells                             96,677          98,308
SLVT share                        7.1%            10.2%
clk insertion, slow / fast        455 / 273 ps    456 / 274 ps
ring_clk insertion, slow / fast   382 / 241 ps    387 / 244 ps
================================  ==============  ==============

The partitions' ring registers now run ahead of the top's ring registers, and the tree stage's hold repair covers the
ring links in both modes (it starts from -101 ps at a bank input, as before, and ends at +5.0 ps). The tree stage ended 25 ps short in setup on ``scan_out[7]`` from ``u_pair0``'s last ring_clk
register, which is bounded by ``set_max_delay -ignore_clock_latency`` and so does not depend on the offset; repair on
the global routes mended it, as in top-route-02. SLVT rose from 7.1% to 10.2% in that repair. The offsets are chosen
on placement-estimated wires and moved by up to 34 ps once routed, all inside the window.

The picture is ``runs/top-route-03.png``. Flat timing on this layout is run flat-timing-02.
