pair-cts-01: clock trees, port buffers and hold repair
======================================================

The first clock tree stage of the partition (``make pair-cts``, about 65 s). It buffers the ports, builds the
trees of ``clk`` and ``ring_clk`` with clock wires estimated on M5, hangs the banks and tables on the register tree,
reads the SDC again against the built tree and repairs setup and then hold, in the functional and the shift mode.

Memories. The tree builder was kept from giving the six memories a tree of their own: their clock pins were taken
off before the tree and put back on the nearest ungated leaf after it. On the first try that leaf fed clock gates,
which take the clock about 50 ps ahead of the registers, and the bank address path then missed setup by 20.8 ps at
global route (bank clocked at 289 ps, the launching register at 354 ps, slow corner). Leaves that reach registers
directly lie up to 84 um from the banks, since most registers near them sit behind clock gates; hanging the banks
there spread the register arrivals to 132 ps and cost 9,500 hold buffers. Each memory now takes the nearest
ungated leaf behind a BUFx4f of its own at the pin.

Hold. The first runs freed ``scan_en`` in the functional mode for the shift paths. A sign-off run on that layout
passed the functional mode at every corner but failed hold in the shift mode by 167 ps (slow corner) on 50 ends:
shift times ``clk`` and ``ring_clk`` together, so the ring node's crossings into the core (``access_wdata`` to
``cfg_wdata``) and the pass of chain 7 from its last ``ring_clk`` flop to ``scan_out[7]`` (23 ps) face a
``ring_clk`` tree about 180 ps shorter than the core's. The stages now load the shift SDC as a second mode at both
corners, and hold repair sees both. About 3,200 ends are mended here, nearly all shift paths from QN to the next SI,
where neighbouring flops on different branches arrive up to 30 ps apart at the fast corner. The kit's HB delay
cells (HB1xp67 to HB3xp67) are let in for hold. Hold buffers on the tables' shared write data drive both tables,
60 um apart, and broke the 320 ps slew limit (HB4xp67 first, which is left out, then HB1xp67 on the same nets), so
slew repair and hold repair take turns three times and leave neither open. The memories' 50 ps margin held: the
worst hold into them is +64.9 ps.

Outputs. Every output has a BUFx6f at the pin and every switching input a BUFx2. On the first run repair sized most
of the 653 output buffers back down (190 BUFx6f were left in the layout), as the SDC's 5 fF asks for no more; they
are now kept at BUFx6f.

Report lines::

  [INFO CTS-0901]  Latency 340.7 - 351.2 ps, skew 10.5 ps, largest slew at a register 39.1 ps, wire 26263 um
  [WARNING CTS-0927] clk reaches a clock gate or divider 156.8 ps before its last register.
  cts: clk at slow: 15023 registers, insertion delay 337.8 mean, 331.6 to 369.0 ps, spread 37.4 ps
  cts: clk at fast: 15023 registers, insertion delay 201.1 mean, 195.5 to 214.9 ps, spread 19.4 ps
  cts: 2243 clock gates, 0 drive over 10 registers directly, at most 6
  cts: setup WNS 14.5 ps, TNS 0.0 ps (slow), hold WNS 4.7 ps (fast), 50455 cells (3.6% SLVT)
  cts: shift hold WNS 17.0 ps (slow), 4.7 ps (fast)

Clock gates. The tree builder took all 2,243 inferred clock gates: none drives more than 6 registers without a
buffer, and the six gates that drove over 32 registers before the tree now drive buffers. ``report_clock_skew``
gives 203 ps for ``clk`` at the slow corner, but that is the gating check from a register at 362 ps to a gate's
clock pin at 171 ps; between registers the arrivals spread by 37.4 ps (slow) and 19.4 ps (fast).

=================================  ==================  ==================
Figure                             place               cts
=================================  ==================  ==================
clocks                             ideal               propagated
setup WNS, slow                    +143.1 ps           +14.5 ps
setup TNS, slow                    0                   0
hold WNS, fast                     -11.9 ps            +4.7 ps
shift hold WNS, slow / fast        --                  +17.0 / +4.7 ps
clk insertion delay, slow / fast   --                  338 / 201 ps
clk register spread, slow / fast   --                  37.4 / 19.4 ps
ring_clk insertion, slow           --                  134 ps (2.9 ps spread)
hold buffers                       --                  6,131
cells                              40,488              50,455
cell area                          8,565.1 um2         9,766.9 um2
slew, load, fanout misses          0                   0
=================================  ==================  ==================

The worst setup end is now ``scan_out[7]`` from ``u_ring_node.ring_out_data[2]``: the shift hold buffers sit on
that pass, whose functional budget is 426 ps (the 1,176 ps crossing bound less 750 ps outside). The bank address
paths follow at +37.5 ps. The trial settings ran on the RTL before b6390ef (placed setup +121.5 ps), the figures
above on the committed flow and RTL. Tree buffers from BUFx2 up spread the registers to 100 ps (slow) against 63 ps
with BUFx4f to BUFx12f on that RTL, so the tree keeps BUFx4f and up; most of the 2,443 tree buffers came out
BUFx12f, which costs clock power that no check here weighs. The 6,131 hold buffers are an eighth of the cells; a
``ring_clk`` tree as long as the core's, or a chain that does not end on a ``ring_clk`` flop, would need fewer, and
neither is tried.
