pair-place-01: first placement of port_pair
===========================================

The first run of the partition flow on the committed partition RTL (flow at commit 3138314,
``make pair``) went from synthesis to detailed placement with the scan chains stitched. It set the
partition outline and showed that the placed netlist meets the core clock before the clock tree.

Synthesis gave 39,696 standard cells (21,738 logic, 15,644 flops, 2,305 clock gates) and six macros,
with 0.4% SLVT and 7,575 um2 of cell area. The floorplan at 52% utilization of cell and macro area
came out at 212.54 x 120.96 um of core (216.86 x 125.28 um die), against the planned 176 x 100 um,
because the queue managers' per-block state (links and packet records for 128 blocks a side) and the
egress skid buffers hold most of the flops.

=============================  ===================================
Figure                         pair-place-01
=============================  ===================================
setup WNS, slow, 35 ps unc.    +160.4 ps
setup TNS, slow                0 ps
hold WNS, fast                 -12.0 ps (ideal clocks, 18 ends)
global placement overflow      0.0986
utilization after placement    58.9% (cells, taps and macros)
cells after placement          43,899 (cell area 9,192.9 um2)
scan                           8 chains of 1,955 or 1,956 flops,
                               one lockup latch (chain 7)
early sign-off on place.def    PARTIAL, all five groups run pass
=============================  ===================================

Report lines::

  place: setup WNS 160.4 ps, TNS 0.0 ps (slow), hold WNS -12.0 ps (fast), 43899 cells,
         cell area 9192.9 um2, core 25709.3 um2
  scan_stitch: 3 synchronizer first stages
  scan_stitch: 1 lockup latches
  PASS  placement    2 of 2 items passed
  PASS  sdc          21 of 21 items passed

The worst setup ends are the adapter inputs ``proto_tx_ready`` and ``lane_tx_ready`` into the skid
counters (+160 ps) and ``*_rx_valid`` into the rx front's reservation count (+177 ps). The deepest
register path is the queue manager's ``read_avail`` update, 24 cells and 927 ps, with +183 ps.
No RTL path needs a change yet. The hold misses are input ports with a zero minimum delay into the
egress input registers, which the clock tree will move.

Two faults of the flow were mended during bring-up. Macros placed before the tracks stopped the
floorplan (MPL-0039), so the tracks now come first. With the macro grid's halo as wide as the row
halo, the rails beside each HopID table had no via up (PDN-0257), so the macro grid's halo is now
0.54 um inside the 1.08 um row halo.

Not checked in this run: clock tree, routing, extracted parasitics and the shift mode. The banks
and tables have a typical view only, so every figure that crosses them is an estimate.

The picture is ``runs/pair-place-01.png`` (cells and macros, metal hidden).
