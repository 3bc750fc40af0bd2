top-route-02: the top routed, filled and merged to GDS
======================================================

The whole top from the floorplan to ``final.gds`` with the banks of each stripe's middle pair 0.216 um apart
(``make top-gds top-route-picture``, 11 min 36 s on 8 threads: floorplan 43 s, global placement 17 s, placement 34 s,
clock tree 6 min 19 s, global route 1 min 29 s, detailed route 1 min 52 s, fill, GDS and picture 23 s).

The router now closes: 11,800 violations in the first pass, 0 in the tenth, and after hold repair on the extracted
wires (2,141 cells) the changed nets went from 257 to 0. Global route again ended with no overflow, from 12,413
tracks over on the first routes; its tightest spot, (282.7, 262.2) um between the allocator and the banks, is 1.3%
of the die above what detailed routing can fill.

The tree again leads each partition's clock pin by its insertion delay: 312 to 320 ps slow and 180 to 189 ps fast
after extraction, against the partition's 293 and 177 ps mean. Setup lost 11 ps to the hold cells of the last repair;
the worst functional end is a bank's address from its write pointer (+38.5 ps), and ``scan_out[7]``, which missed by
19.5 ps at placement, has +97.7 ps. Fill placed 1,354,136 filler cells, both supplies are connected, and
``final.gds`` holds 4 instances of the partition's ``port_pair`` cell from ``build/port_pair/final.gds`` and the 16
banks as empty cells (the kit has no layout of them).

Report lines::

  route: 0 violations left
  route: clk at slow: 9577 registers, insertion delay 454.9 mean, 441.8 to 519.2 ps, spread 77.4 ps
  route: clk at slow: u_pair0/clk 142.9 ps, 312.0 ps ahead of the top's registers (mean 454.9 ps)
  route: clk at fast: u_pair0/clk 93.2 ps, 180.2 ps ahead of the top's registers (mean 273.3 ps)
  route: setup WNS 38.5 ps, TNS 0.0 ps (slow), hold WNS 4.9 ps (fast), 96677 cells (7.1% SLVT)
  route: shift hold WNS 11.0 ps (slow), 4.9 ps (fast)

==============================  ==========  ==========  ==========  ==========  ==========
Figure                          placement   tree        global      detailed    extracted
==============================  ==========  ==========  ==========  ==========  ==========
parasitics                      placement   placement   global      extracted   after repair
setup WNS, slow                 -16.9 ps    +1.3 ps     +44.6 ps    +49.5 ps    +38.5 ps
setup TNS, slow                 -16.9 ps    0           0           0           0
hold WNS, fast                  -10.3 ps    +5.0 ps     +5.0 ps     +3.6 ps     +4.9 ps
shift hold WNS, slow / fast     --          +20.5/+5.0  +13.6/+5.0  +11.0/+3.6  +11.0/+4.9
clk insertion, slow / fast      ideal       475 / 288   506 / 313   --          455 / 273
overflow                        --          --          0           --          --
router violations               --          --          --          0           0
wire length                     --          --          1,232,669   1,048,930   1,051,862 um
cells                           74,495      93,069      94,536      94,536      96,677
SLVT share                      7.3%        6.2%        7.4%        7.4%        7.1%
==============================  ==========  ==========  ==========  ==========  ==========

The picture is ``runs/top-route-02.png`` (cells and macros, without the metal).

Sign-off (``signoff run signoff/ramie_xsw.toml --only slack,electrical,clocks -j 6``, on ``final.def`` with the
partitions timed by ``build/port_pair/port_pair_*.lib``): slack and electrical pass in both modes at SS, TT and FF,
in 41 minutes for the six timing sessions, which ran one after another beside two other sign-off runs.

Report lines::

  PASS  electrical   13 of 13 items passed, 2489 s
  PASS  slack        36 of 36 items passed, 2489 s
        note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
        note: timed by the project's Liberty views as given, not flat: port_pair

============  ==================  ==================
Corner        func setup / hold   shift setup / hold
============  ==================  ==================
SS            +47.1 / +12.6 ps    +4,140.8 / +12.6 ps
TT            +203.3 / +7.3 ps    +4,367.1 / +7.3 ps
FF            +275.3 / +4.1 ps    +4,490.2 / +4.1 ps
============  ==================  ==================

Not checked: the clocks check of this run had not ended at the time of this record; drc, lvs, routing, power, ir
and the logic checks were not run on the routed top. Sign-off times the partitions by their views, not flat, and
the shift mode times their scan ports by the functional views, written with ``scan_en`` at 0. Hold at FF has 4.1 ps
in hand, under the partition's 5 ps allowance for flat timing.
