pair-groute-01: global route
============================

The first global route of the partition (``make pair-groute``, about 40 s), on M2 to M6 for signals and M4 to M6
for clocks, from the clock tree of pair-cts-01. It routes, times on the routes in both modes, repairs setup and
hold, places the new cells and routes the changed nets again in the same session.

Congestion. The first routes were 17,153 tracks short on 6,276 gcell edges; five rounds of rerouting left none,
without any layer adjustment or change to the floorplan. Use stays low on every layer (M4 26.9%, M6 27.5%). The
densest places are the two 11.88 um pin channels between facing banks and the 2.16 um strip between the bank tops
and the north die edge: the router's own estimate names a tile over the lane bank at 121% of what detailed routing
fills with ease, and 5.0% of the die over 100%. A map of guide use per gcell, made by hand from the written guides,
shows the same two channels as the densest columns. Detailed routing closed there (pair-route-01), so the
floorplan stays as it is.

Timing. On the first routes setup missed by 19.3 ps, all of it on the address paths from
``u_proto_queue.grant_hold_slot[0]`` into both protocol banks (20 ends, -269.4 ps in all), and hold by 0.3 ps.
Setup repair on the routes cleared them; hold repair added 1,746 buffers for 102 ends short of the margins, most of
them ends that met hold by less than the 5 ps margin once the wires were known.

Report lines::

  [INFO GRT-9038] Overflow of the first routes: 17153 tracks on 6276 gcell edges, 6276 edges short of tracks.
  [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 1 edges short of tracks.
  M4              724028        194857           26.91%             0 /  0 /  0
  M6              613135        168288           27.45%             0 /  0 /  0
  [INFO GRT-9011] Tightest area (68.4, 95.8) (70.7, 98.0) um: 121% of what detailed routing can fill; 5.0% of the die is above 100%.
  [INFO GRT-0018] Total wirelength: 535480 um
  groute: setup WNS 30.6 ps, TNS 0.0 ps (slow), hold WNS 7.2 ps (fast), 52015 cells (3.6% SLVT)
  groute: shift hold WNS 15.5 ps (slow), 7.2 ps (fast)

=================================  ==================  ==================
Figure                             first routes        after repair
=================================  ==================  ==================
overflow                           0                   0
wire length                        535,480 um          --
setup WNS, slow                    -19.3 ps            +30.6 ps
setup TNS, slow                    -269.4 ps           0
hold WNS, fast                     -0.3 ps             +7.2 ps
shift hold WNS, slow / fast        +3.2 / -0.3 ps      +15.5 / +7.2 ps
hold into the memories, fast       --                  +63.9 ps
clk register spread, slow / fast   --                  35.4 / 18.2 ps
cells                              50,455              52,015
cell area                          9,766.9 um2         9,859.7 um2
=================================  ==================  ==================

The worst end after repair is ``scan_out[7]`` from the last ``ring_clk`` flop of chain 7 (+30.6 ps, see
pair-cts-01); the next are the adapter inputs into the rx reservation counts (+82.9 ps). No congestion report file
is written when nothing overflows, and the incremental route after repair prints no new totals. The guide map was a
one-off look and is not part of the flow.
