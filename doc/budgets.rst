======================
Partition port budgets
======================

One constraint set (``constraints/port_pair.func.sdc`` and
``constraints/port_pair.shift.sdc``) serves all four ``port_pair`` instances.
Each budget below is the input or output delay that the partition sees at
its own pin, counted from the mean clock arrival at its port registers, with
a minimum of 0 everywhere. The top's budgets are the specification's and
stand in ``constraints/ramie_xsw.func.sdc`` and
``constraints/ramie_xsw.shift.sdc``.

These are the first budgets. They are checked by flat timing with extracted
parasitics across both levels, in all four placements and both modes,
revised once from that run, and then frozen. When you change one, change the
SDC and the matching ``[[timing.port]]`` entry in ``signoff/port_pair.toml``
together, because sign-off holds the SDC to that entry.

Functional mode
===============

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input
     - Output
     - Reason
   * - ``lane_rx_*``, ``lane_tx_*`` (west, north half)
     - ``clk``
     - 510 ps
     - 510 ps
     - top lane budget of 470 ps plus the west channel (40 ps)
   * - ``proto_rx_*``, ``proto_tx_*`` (west, south half)
     - ``clk``
     - 630 ps
     - 630 ps
     - top protocol budget of 590 ps plus the west channel (40 ps)
   * - ``*_enq_*``, ``*_head_*``, ``*_grant_*``, ``*_xbi_*``, ``*_egr_*``,
       ``*_ecrd_*`` (east)
     - ``clk``
     - 588 ps
     - 588 ps
     - registered on both sides, half the period to each side
   * - ``rst_n``
     - ``clk``
     - 588 ps
     -
     - driven by the top's reset stage register, as an east port
   * - ``ring_in_*``, ``ring_out_*``, ``ring_rst_n``
     - ``ring_clk``
     - 5.0 ns
     - 5.0 ns
     - registered in every node, half the ring period to each side
   * - ``scan_in*``, ``scan_out*``
     - ``clk``
     - 750 ps
     - 750 ps
     - top scan budget of 300 ps plus the route from the south edge (450 ps)
   * - ``scan_en``
     - none
     -
     -
     - held at 0 by case analysis

The west channel is one port buffer of the top and up to 12 um of wire. At
the slow corner a ``BUFx2_ASAP7_75t_L`` takes 24 ps into 3 fF (the channel
wire and a partition pin) and 34 ps into the 5 fF load of a top pin, each
with a 19 ps input slew. With the 5% late derate and a few picoseconds of
wire, 40 ps covers both directions.

An east path is a flip-flop on one side, the pin, a channel of at most
12 um and a flip-flop on the other side. Both halves hold the same kind of
logic, so each gets 588 ps. Each side's own check subtracts the 35 ps setup
uncertainty, so the flat path keeps 35 ps for the clock skew between the
top's boundary registers and the partition's port registers. Because the
top's register sits beside the partition, these budgets are the same for
the nearest and the farthest partition from the allocator.

The scan pins carry nothing while ``scan_en`` is low, but an untimed port
fails the constraint checks, so they are timed in this mode too. They enter
and leave on the south edge of the die, and the chains of ``u_pair0`` run to
the north partition. At the first top placement that route took 436 ps, and
with half the period at the top pin, ``scan_in[7:6]`` missed setup in
``u_pair0`` by 33 ps. The top therefore gives its scan pins 300 ps, and the
partition's scan pins take that plus 450 ps of route (750 ps). The partition
keeps 391 ps from the pin to its first or last chain flop, and the three
parts add up to the usable 1141 ps.

Shift mode
==========

Both clocks run at 10 ns in phase. Every port takes half the shift period
(5.0 ns). As in functional mode, the west ports add the 40 ps channel
(5.04 ns) and the scan pins add the 450 ps route (5.45 ns). ``scan_en`` is
held at 1 by case analysis.

Asynchronous inputs and crossings
=================================

The partition has no asynchronous input, because ``rst_n`` and
``ring_rst_n`` arrive from the top's reset stages. Its only clock crossing is
the ring node's request and acknowledge handshake. Each crossing path is
bounded to one core period (1176 ps) with ``set_max_delay
-ignore_clock_latency`` and has no hold check. The bound keeps the held
address and data settled before the synchronized request is seen.

At the top, ``rst_n`` and ``ring_rst_n`` are asynchronous and reach only
their two-flop synchronizers. Each is bounded to 1176 ps in the same way.
