=====================
Partition layout flow
=====================

The partition flow takes ``port_pair`` from the RTL to a routed, filled layout and its GDS, with the scan chains
stitched after global placement. ``make pair`` places it, in about a minute on eight threads, and ``make pair-gds``
takes it on to the GDS in about three minutes more. Every result lands in ``build/port_pair/``. The tool commands stand in ``tools/`` (see ``tools/README.rst``), the
stage scripts in ``flow/pair/``, and the helpers that the top flow shares in ``flow/common/``.

Stages
======

Each stage is a make target. A stage is redone only when the content of one of its inputs changes:
make compares a hash of the inputs (``build/port_pair/*.sum``), not their dates, so touching a file or
rebuilding a stage to the same bytes starts nothing downstream.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
     - Work
   * - ``pair-synth``
     - ``synth.v``, ``synth_counts.json``
     - synthesis at the slow corner, cell counts from the netlist and the kit's LEF sizes
   * - ``pair-floorplan``
     - ``floorplan.odb``, ``floorplan.def``
     - outline and macros (``flow/pair/floorplan.py``), tracks, row cut and taps, power grid, pins
       (``flow/pair/pins.py``), scan flop swap
   * - ``pair-global``
     - ``global.odb``, ``global.def``, ``scan_chains.json``
     - global placement, scan stitching by location, slew, load and fanout repair with a buffer tree
       on ``scan_en``
   * - ``pair-place``
     - ``place.odb``, ``place.def``, ``reports/place_*``
     - detailed placement, setup repair, placement and supply checks, timing reports
   * - ``pair-picture``
     - ``place.png``
     - picture of the placed cells and macros
   * - ``pair-cts``
     - ``cts.odb``, ``cts.def``, ``reports/cts_*``
     - port buffers, clock trees of ``clk`` and ``ring_clk``, memories hung on the register tree, SDC read again
       against the built tree, setup and hold repair, detailed placement
   * - ``pair-groute``
     - ``groute.odb``, ``groute.def``, ``reports/groute_*``
     - global route on M2 to M6, timing on the routes, setup and hold repair with an incremental route
   * - ``pair-route``
     - ``route.odb``, ``route.def``, ``reports/route_*``
     - detailed route, extraction, hold repair on the extracted wires and a second route of the changed nets
   * - ``pair-final``
     - ``final.odb``, ``final.def``
     - filler cells, placement and supply checks
   * - ``pair-gds``
     - ``final.gds``
     - the kit's cell layouts merged into the final layout
   * - ``pair-groute-picture``, ``pair-route-picture``
     - ``groute.png``, ``route.png``
     - pictures of the cells after global and detailed routing

With ``LEVEL=port_pair`` (the default) the short targets ``synth``, ``floorplan``, ``global``,
``place`` and ``picture`` do the same. ``make`` alone builds the placed results of every level.

Floorplan
=========

The core is sized so that the synthesized cell area and the macro area fill 52% of it, at a height of
120.96 um. Its width is rounded up to whole 0.432 um steps. The margins are 0.432 um east and west and
1.08 um north and south, the least that keep the core's corner on the sites, the rows and the M2 and M5
tracks. With release 1.2's netlist (7,313 um2 of cells and 5,793 um2 of macros) the core is 208.656 x
120.960 um, for a die of 209.520 x 123.120 um (release 1.1: 214.272 um wide).

The four queue banks stand at the north core edge, on a 2.16 um step from the die's origin so that
their M4 pins land on tracks. That leaves 1.32 um above them, inside the row cut, so no row is left
there, and the 36 um below them carry the routes that cross the bank row on M2 to M4. Each
adapter's pair faces its pins across an 11.88 um channel, the west bank mirrored (MY) and the east one
in R0. The lane pair stands to the west of the protocol pair, back to back with it, and the four banks
are centred in the core. Each HopID table stands in R0, 16.2 um from the west core edge, the lane table
in the north half and the protocol table in the south half, so that every row piece beside a table is
over 14 um long.

Rows are cut 1.08 um around every macro. Taps stand every 25 um, with one at each end of every row
piece, which also covers the channel rows. The power grid has M1 and M2 rails, M5 and M6 straps at a
5.4 um pitch, and M5 straps at 2.16 um over each macro that join its M4 supply rails. The macro grid
keeps a halo of 0.54 um, inside the row cut, because a wider one leaves the rails beside the tables
without a via up. The M6 straps are the supply pins for the top.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
   * - west, north half
     - ``lane_rx_*``, ``lane_tx_*``
     - M4, M6
   * - west, south half
     - ``proto_rx_*``, ``proto_tx_*``
     - M4, M6
   * - east, north half
     - lane spine interface (``lane_enq_*`` to ``lane_ecrd_*``)
     - M4, M6
   * - east, middle
     - ``clk``, ``rst_n``
     - M4, M6
   * - east, south half
     - protocol spine interface
     - M4, M6
   * - south
     - ``ring_in_*``, ``ring_clk``, ``ring_rst_n``, ``scan_*``
     - M5
   * - north, west of the banks
     - ``ring_out_*``
     - M5

You set these figures in ``flow/pair/floorplan.toml`` (outline, banks, tables, pin sides) and in
``flow/pair/settings.tcl`` (taps, halos, grid, routing layers M2 to M6, scan, placement). The
geometry that a run used is written to ``build/port_pair/geometry.json``.

Scan
====

After the floorplan every flop is made anew as its scan twin of the same drive and threshold
(DFFHQN to SDFH), with ``SE`` on ``scan_en``, and every clock gate whose test enable synthesis tied low
is moved to ``scan_en`` too. ASAP7's SDFH has only a QN output, so each link of a chain runs from QN to
the next SI.

After global placement the flops are ordered by clock, ``clk`` first, and along a serpentine of 5.4 um
bands over the core, and the order is cut into eight chains that differ by at most one flop. Chain k runs
from ``scan_in[k]`` to ``scan_out[k]``, which the top wires to its own ``scan_in`` and ``scan_out``
bits 8j+k for ``u_pair`` j. A DLLx1 lockup latch, clocked by the last ``clk`` flop, stands
where a chain passes into the ``ring_clk`` tree. A chain never ends on the first stage of a
synchronizer (a flop whose data comes straight from a flop of the other clock). The chains are written
to ``build/port_pair/scan_chains.json`` in shift order, each cell with its instance name as the
netlist spells it, its clock and its kind (flop or lockup).

Reports
=======

The place stage writes ``reports/place_setup.rpt`` (slow corner), ``place_hold.rpt`` (fast corner),
``place_electrical.rpt``, ``place_check_setup.rpt`` and ``place_metrics.json``, and prints one summary
line. The SDC's derates (5% on cells and nets, 10% on the typical-only macros) and uncertainties
(35 ps setup, 10 ps hold) apply. Clocks are ideal before the clock tree, so hold figures and the
timing across the macros are estimates. ``check_placement`` and ``check_power_grid`` on both supply nets
stop the stage if they fail.

The stages after ``place`` write the same reports under their own names (``cts_*``, ``groute_*``, ``route_*``),
print the shift mode's hold at both corners, and also write ``*_skew.rpt`` (``report_clock_skew``),
``*_latency.rpt`` (the mean, least and greatest clock arrival at the registers of each clock and corner, by the
SDC's own helper) and ``*_memory_hold.rpt`` (hold into the banks and tables). ``cts_tree_*`` reports the tree
before any repair, and ``groute_first`` and ``route_first`` the timing before each stage's repair.

Clock tree and routing
======================

The settings after placement stand in ``flow/pair/route_settings.tcl``, apart from ``settings.tcl`` so that a
change to them leaves the stages up to ``place`` alone.

Ports. The clock tree stage puts a BUFx6f on every output port and a BUFx2 on every switching input, and keeps
the output buffers from being sized down (the SDC's 5 fF would let repair take them back to BUFx2). The top
drives its channel and the wire to its registers from these buffers. The buffers come in this stage rather than
in ``place``, so that the placed database that CI and the top's views read stays as it was.

Clock tree. Clock wires are estimated on M5. The tree is built from BUFx4f to BUFx12f with a BUFx12f root and a
skew bound of 30 ps. The memories' clock pins are taken off the clock before the tree is built, since the tree
builder would give them a tree of their own ahead of the registers. Each is then hung behind a BUFx4f of its own
on the net below its root that clocks it about 20 ps ahead of the mean of the registers below that root, at the
fast corner. Hung on the nearest leaf, a bank came up to 75 ps after the registers that drive its write data, and
each of those inputs took four or five delay cells to meet the bank's 50 ps of hold. After the tree the SDC is read again with
``::clock_tree_built`` set, so that port budgets count from the mean clock arrival.

Repair. Setup is repaired at the slow corner and hold at both. The stages after ``place`` load the shift SDC
as a second mode at both corners (``flow/pair/shift_mode.tcl``), since shift times ``clk`` and ``ring_clk``
together and its hold ends (the ring node's crossings and the chains' passes between the trees) are false in the
functional mode. Hold repair keeps a margin of 5 ps everywhere and 10 ps more at the memories' inputs (as
uncertainty on their clock pins while hold is repaired), because the memories have a typical view only, with the
kit's HB delay cells allowed. Hold repair is followed by repair of slew: hold buffers on the tables' shared write data drive both
tables, 60 um apart. The global route stage repairs setup and hold again on the routes, and the route stage
hold once more on the extracted wires, routing the changed nets again.

The partition's timing views are not part of the flow yet.
