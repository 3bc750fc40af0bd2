flat-timing-04: flat timing of top-route-07 and the rebudget
=============================================================

``make rebudget`` (flat timing with ``FLAT_PIN_SLACKS=1``, script of commit 52170d8) on the routed top of
top-route-07 with the routed partition of pair-route-05 as ``u_pair0`` to ``u_pair3``, each with its own SPEF,
and on the partition alone with its own constraints (those before the rebudget).

========================  ===============  ===========  ===========
Session                   Check            ramie_xsw    port_pair
========================  ===============  ===========  ===========
func, slow                setup            +43.6 ps     +90.4 ps
func, fast                hold             +7.1 ps      +9.7 ps
shift, slow               setup            +4270.5 ps   +4240.1 ps
shift, fast               hold             -24.3 ps     +9.7 ps
========================  ===============  ===========  ===========

The shift hold miss lies inside ``u_pair0``, on 20 paths from ``clk`` registers of the ring node to its
``ring_clk`` registers::

  280.5  u_pair0/u_ring_node.core_rdata[6]$_SDFFE_PP0P_/CLK (clk)
  354.1  u_pair0/u_ring_node.result_rdata[6]$_DFFE_PP_/D
  364.6  u_pair0/u_ring_node.result_rdata[6]$_DFFE_PP_/CLK (ring_clk)
  -24.3  slack (VIOLATED)

Alone, this partition's shift hold allows its ring_clk pin from 67.7 ps before to 28.7 ps after its clk pin at
the fast corner. The top aimed at 30 ps after, and the early and late derates on both of the top's trees above
the pins take about 19 ps more. The aim is now 20 ps before the clk pin (commit 7b941f4).

Both runs wrote the slack through each of the 1,228 partition pins, for each of the four instances in the flat
run. The difference at a pin is the top's share of the budget there, from which the partition's budgets were
revised once (commit 1e5fbc5, table and rule in doc/budgets.rst). The first pin files held no slack for 2,216
bus inputs, whose inner nets the script had looked up with escaped brackets; the run was repeated with that
mended before the rebudget. 51 pins have no path in one of the runs.
