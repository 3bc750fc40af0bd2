top-route-08 and pair-route-06: the layouts of the release run
==============================================================

``make signoff`` from a clean clone of commit 308791a, with an empty build folder, built both levels from the RTL:
the partition on the frozen constraint set (commit 1e5fbc5) with its shift-mode hold padding from ``clk`` into
``ring_clk`` registers (pair-route-06), then the top on its views (top-route-08). The partition ran at eight
threads and the top at four, as the make defaults pin them. Both routed with no violation, and the top was merged
to GDS with the partitions' layout. The figures are from the stage reports (slow setup, fast hold, extracted
parasitics).

===============================  =================  =================
Figure                           pair-route-06      top-route-08
===============================  =================  =================
die                              215.1 x 123.1 um   341.9 x 513.3 um
die area (goal)                  26,488 (26,600)    175,501 (176,000)
synthesized cells                38,508             59,266
cells after routing              49,879             92,509
setup, slow                      +19.6 ps           +75.5 ps
hold, fast                       +5.9 ps            +7.5 ps
shift hold, slow / fast          +27.0 / +9.4 ps    +21.6 / +7.5 ps
hold buffers at the tree         2,702              6,450
SLVT share                       2.8%               7.7%
root clock gates                 2                  5
tree buffers below / above them  2,421 / 80         1,024 / 647
ring_clk tree buffers            53                 91
===============================  =================  =================

The spine starts at 51.9% utilization and the die is 1.50 times as tall as wide. Each partition's ring_clk pin
comes 21.5, -2.5, -7.2 and 19.4 ps after its clk pin at the fast corner (``u_pair0`` to ``u_pair3``, aim 15 ps).
Of the 10,271 hold buffers in the routed top, 5,642 drive bank write data, 1,594 ports, 1,460 scan
inputs and 1,267 register inputs (13,232 in the top laid out on the views of pair-route-04). The
picture runs/top-route-08-merged.png is drawn from the merged GDS by ``make top-merged-picture``.
