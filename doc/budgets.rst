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

The first budgets below were derived from the floorplan, then revised once
from flat timing with extracted parasitics across both levels, in all four
placements and both modes (see Revision from flat timing). The revised set is
frozen at commit 1e5fbc5, and a later change needs a new review. When you
change a budget, change the SDC and the matching ``[[timing.port]]`` entry in
``signoff/port_pair.toml`` together, because sign-off holds the SDC to that
entry.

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

Revision from flat timing
=========================

Run flat-timing-04 timed the routed top of top-route-07 with the routed
partition of pair-route-05 linked as all four instances, each with its own
extracted parasitics, in both modes, and the partition alone with its own
constraints. Both runs wrote the slack through every partition pin
(``make rebudget``). A pin's slack is its required time less its arrival, so
the flat slack differs from the partition's own slack at the same pin only by
what the top does there. The top's share at a pin is the budget that would
give the partition alone the flat slack: the budget plus the partition's own
slack less the flat slack for setup, and the budget plus the flat slack less
the partition's own for hold.

Each setup budget rose to the largest share over the four placements plus
20 ps, where that was above it, and each hold budget fell to the least share
less 5 ps, where that was below it. No budget was loosened, so the partition
never counts on time that the top may take. Taking the extreme over all four
instances covers both adapter kinds and both the nearest and the farthest
partition from the allocator. The table gives the extreme share in ps, the
instance that gave it, and the worst flat slack of the group.

=========================  ======  ======  ======  =================  ==========  ==========
Ports                      Mode    Check   Before  Top share          Flat slack  After
=========================  ======  ======  ======  =================  ==========  ==========
lane link inputs           func    setup   510     547.2 (u_pair3)    138.1       570
protocol link inputs       func    setup   630     666.1 (u_pair3)    79.8        690
lane link outputs          func    setup   510     505.2 (u_pair1)    260.4       530
``lane_rx_crd_hopid*``     func    setup   510     718.6 (u_pair2)    281.1       740
protocol link outputs      func    setup   630     852.1 (u_pair2)    159.4       875
``*_xbi_valid``            func    setup   588     839.5 (u_pair3)    107.8       860
other spine outputs        func    setup   588     394.1              488.9       588
spine inputs, ``rst_n``    func    setup   588     375.2 (u_pair3)    566.9       588
``scan_in*``               func    setup   750     776.8 (u_pair0)    161.3       800
``scan_out*``              func    setup   750     746.4 (u_pair0)    226.4       770
ring inputs                func    setup   5000    5308.6 (u_pair3)   4265.4      5330
ring outputs               func    setup   5000    1239.8 (u_pair0)   8546.3      5000
lane and protocol inputs   func    hold    0       -6.1 (u_pair0)     12.5        -15
spine outputs              func    hold    0       -47.0 (u_pair1)    25.1        -55
other ports                func    hold    0       5.1 or more        21.6        0
link inputs                shift   setup   5040    5088.6 (u_pair3)   4417.3      5110
link outputs               shift   setup   5040    5250.7 (u_pair2)   4569.1      5275
``scan_in*``               shift   setup   5450    5488.1 (u_pair0)   4270.5      5510
``scan_out*``              shift   setup   5450    5435.0 (u_pair0)   4365.2      5460
ring inputs                shift   setup   5000    5286.2 (u_pair3)   4289.7      5310
link inputs                shift   hold    0       -2.1 (u_pair0)     21.9        -10
link outputs               shift   hold    0       1.0 (u_pair1)      66.1        -5
spine outputs              shift   hold    0       -41.7 (u_pair1)    25.1        -50
=========================  ======  ======  ======  =================  ==========  ==========

Three findings drove most of it. The west channels take 55 to 77 ps, not the
40 ps assumed above, so the link inputs rose by 60 ps. Some outputs are not
registered right at the top's edge: the credit HopID and the protocol link's
outputs pass logic in the top before its pins, and the crossbar valid lines
reach the crossbar's control, so their shares run 200 to 330 ps over the
first budget. And the spine's capture registers are clocked up to 47 ps after
the partition's port registers, which sit below the partition's root clock
gates, so the spine outputs need 55 ps of hold of their own. Projected on the
partition of pair-route-05, every revised setup budget still leaves it at
least 29 ps, and the hold budgets ask its hold repair for at most 8 ps more
on a few pins.

Flat timing against these budgets
=================================

The rest of this section is the check of the first set, on the layouts before
the root clock gates. Run flat-timing-03 timed the routed top of run top-route-04 with the routed
partition linked as all four instances, each with its own extracted
parasitics, against the top's constraints. Every port group keeps positive
slack in every placement. The table gives the worst functional slack of any
path through each group (setup at the slow corner / hold at the fast corner,
in ps). Each figure is the whole path's slack, so it does not split between
the levels.

=================  ===============  ===============  ===============  ===============
Ports              ``u_pair0``      ``u_pair1``      ``u_pair2``      ``u_pair3``    
=================  ===============  ===============  ===============  ===============
``lane_rx_*``      83.4 / 18.8      92.9 / 23.0      89.6 / 24.2      78.7 / 17.3    
``lane_tx_*``      177.3 / 19.6     170.5 / 19.9     178.7 / 20.8     175.1 / 20.0   
``lane_enq_*``     739.0 / 50.4     776.6 / 45.8     786.1 / 49.8     821.3 / 45.5   
``lane_head_*``    721.3 / 81.5     775.8 / 45.7     781.8 / 48.9     739.7 / 65.9   
``lane_grant_*``   683.9 / 91.6     773.3 / 73.7     792.7 / 66.8     762.8 / 73.9   
``lane_xbi_*``     371.8 / 111.7    481.1 / 47.2     511.8 / 55.2     397.3 / 92.5   
``lane_egr_*``     721.1 / 52.4     668.6 / 51.6     595.6 / 53.2     671.7 / 52.4   
``lane_ecrd_*``    606.9 / 143.3    764.2 / 69.1     782.1 / 68.3     674.2 / 110.5  
``proto_rx_*``     80.3 / 19.1      87.5 / 23.3      85.4 / 24.1      92.1 / 17.3    
``proto_tx_*``     95.2 / 25.1      90.0 / 22.8      87.4 / 23.3      93.6 / 17.8    
``proto_enq_*``    722.5 / 36.2     739.6 / 48.1     724.5 / 47.3     769.0 / 45.4   
``proto_head_*``   734.0 / 36.4     764.0 / 49.5     760.5 / 48.2     797.5 / 59.0   
``proto_grant_*``  730.3 / 92.0     763.3 / 79.6     769.3 / 70.6     691.5 / 74.6   
``proto_xbi_*``    450.9 / 51.3     498.4 / 39.8     463.9 / 47.2     392.4 / 70.0   
``proto_egr_*``    646.4 / 66.9     628.3 / 82.3     616.5 / 63.1     650.8 / 63.6   
``proto_ecrd_*``   709.9 / 83.3     784.7 / 53.7     783.0 / 53.0     668.9 / 133.0  
``ring_in_*``      9424.7 / 54.6    9425.2 / 51.6    9347.2 / 98.2    4402.4 / 49.8  
``ring_out_*``     9199.5 / 145.8   9424.7 / 54.6    9425.2 / 51.6    9347.2 / 98.2  
``ring_rst_n``     9612.1 / 118.8   9644.2 / 117.0   9602.8 / 124.2   9644.5 / 94.4  
``rst_n``          844.2 / 52.6     816.4 / 71.5     829.3 / 64.4     845.1 / 50.9   
``scan_in*``       255.1 / 171.5    244.2 / 144.4    263.6 / 113.9    382.8 / 22.5   
``scan_out*``      211.3 / 243.7    257.9 / 235.3    387.6 / 108.9    438.1 / 82.0   
=================  ===============  ===============  ===============  ===============

The tightest setup groups are the west ports ``lane_rx_*``, ``proto_rx_*``
and ``proto_tx_*`` (78.7 to 95.2 ps) and the crossbar data of the end
partitions (371.8 to 450.9 ps). The tightest hold
groups are the west ports (17.3 to 25.1 ps) and ``scan_in*`` of ``u_pair3``
(22.5 ps). In shift mode every group keeps at least 17.9 ps of hold, and
run flat-timing-03 gives that table too.

In shift mode the partition times ``clk`` and ``ring_clk`` from pins that
switch together. At the top each ``ring_clk`` pin is fed 12 to 39 ps after
its ``clk`` pin at the fast corner (13 to 57 ps at the slow corner), inside
the window of 45 ps before to 109 ps after that the partition's crossing
paths allow.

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
