pair-place-02: global placement without timing weights
======================================================

The first placement used timing-driven global placement. This run placed the same floorplan
(``build/port_pair/floorplan.odb`` of pair-place-01) for wire length alone, with the same density,
seed, repair and detailed placement, to see whether the timing weights earn their cost.

They did not. Timing-driven placement repaired the netlist twice on its way (+5.9% cell area) and
left longer wires, and its slack after the same setup repair came out lower. The flow now places
for wire length, which also leaves more room for the clock tree and hold buffers to come.

=============================  ==================  ==================
Figure                         pair-place-01       pair-place-02
=============================  ==================  ==================
global placement               timing-driven       wire length
global placement HPWL          369,677 um          320,110 um
global placement overflow      0.0986              0.0983
setup WNS, slow                +160.4 ps           +168.3 ps
setup TNS, slow                0                   0
hold WNS, fast (ideal clocks)  -12.0 ps            -11.7 ps
cells after placement          43,899              42,609
cell area after placement      9,192.9 um2         9,001.5 um2
utilization after placement    58.9%               58.2%
=============================  ==================  ==================

Report lines::

  [INFO GPL-1018] Final HPWL (um): 320109.88
  place: setup WNS 168.3 ps, TNS 0.0 ps (slow), hold WNS -11.7 ps (fast), 42609 cells (0.4% SLVT),
         cell area 9001.5 um2, core 25709.3 um2

The worst ends are still the adapter inputs into the rx front's reservation count
(``proto_rx_valid`` to ``u_proto_rx.reserved[3]``, +168 ps) and the rx port register into the
padding count (+170 ps). Both figures rest on ideal clocks and placement parasitics. One seed was
run for each setting, and the gain in slack (0.7% of the period) is below the 1 to 2% that a new
placement seed is said to move, so only the gain in wire and area is taken as settled.

The picture is ``runs/pair-place-02.png``.
