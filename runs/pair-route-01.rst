pair-route-01: detailed route, fill and GDS
===========================================

The first detailed route of the partition (``make pair-route``, about 50 s on 8 threads), then fill and the GDS
merge (``make pair-gds``, 6 s). The route stage routes the global routes of pair-groute-01, extracts, repairs hold
in both modes on the extracted wires, routes the changed nets again and extracts once more for the report.

The router closed without help. Its first pass left 5,472 violations and the sixth none; after hold repair on the
extracted wires (2 ends short, 1,624 buffers, again mostly ends under the 5 ps margin) the second route of the
changed nets went from 67 violations to 0 in six passes. Setup came out 20 ps better than at global route; hold
lost 7 ps on the extracted wires and got it back.

A sign-off run of an earlier layout of this flow, with ``scan_en`` freed in the functional mode but the shift SDC
not read, passed placement, grid, electrical and routing, and failed only hold in the shift mode (pair-cts-01 tells
why). On this layout sign-off's slack, electrical and clocks checks pass, in both modes at SS, TT and FF. The
clocks check (built tree, register clock slew, port registers near the mean arrival) took 25 minutes.

Report lines::

  [INFO DRT-0199]   Number of violations = 5472.
  Total wire length = 425887 um.
  Total number of vias = 542668.
  route: 0 violations left
  route: clk at slow: 15023 registers, insertion delay 311.5 mean, 300.8 to 337.8 ps, spread 37.0 ps
  route: setup WNS 51.0 ps, TNS 0.0 ps (slow), hold WNS 8.7 ps (fast), 53639 cells (3.5% SLVT)
  route: shift hold WNS 25.5 ps (slow), 8.7 ps (fast)
  PASS  electrical   13 of 13 items passed, 267 s
  PASS  slack        36 of 36 items passed, 268 s
  PASS  clocks       16 of 16 items passed, 1489 s

=================================  ==================  ==================  ==================
Figure                             global route        detailed route      sign-off
=================================  ==================  ==================  ==================
parasitics                         global routes       extracted           extracted afresh
setup WNS, slow                    +30.6 ps            +51.0 ps            +44.9 ps (SS)
setup TNS, slow                    0                   0                   --
hold WNS, fast                     +7.2 ps             +8.7 ps             +7.9 ps (FF)
shift hold WNS, slow / fast        +15.5 / +7.2 ps     +25.5 / +8.7 ps     passed
hold into the memories, fast       +63.9 ps            +65.1 ps            --
clk insertion delay, slow / fast   343 / 205 ps        312 / 186 ps        --
clk register spread, slow / fast   35.4 / 18.2 ps      37.0 / 18.2 ps      --
router violations                  --                  0                   --
wire length                        535,480 um          425,887 um          --
cells                              52,015              53,639              --
cell area                          9,859.7 um2         9,954.1 um2         --
utilization (cells, taps, macros)  --                  63.4%               --
=================================  ==================  ==================  ==================

The fill stage places 298,000 filler cells (FILLERxp5 and FILLER, both thresholds) and checks placement and both
supplies. ``final.gds`` holds the kit's cell layouts; the fakeram macros have no layout in the kit and stay empty
cells. The picture is ``runs/pair-route-01.png`` (cells and macros, without the metal).

Not checked: drc and lvs on the GDS, antenna, power, ir and the logic checks were not run on this layout (placement,
grid and routing passed on the earlier one); the partition's timing views and abstract are not written yet, so the top
still times the placed partition. The worst setup end, ``scan_out[7]`` from the last ``ring_clk`` flop of chain 7,
takes its shift hold buffers out of a 426 ps functional budget; every other end has +89 ps or more.
