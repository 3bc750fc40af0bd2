flat-timing-01: flat timing of the routed top with its four partitions
======================================================================

``make flat-timing-func-setup-slow flat-timing-func-hold-fast`` at commit 5012b91 (the checks as at 0d6181a), on the routed top (``build/ramie_xsw/final.def``
and ``route.spef``, written at 01:25 on 24 December) linked with the routed partition of pair-route-01
(``build/port_pair/final.def`` and ``route.spef``) as ``u_pair0`` to ``u_pair3``, each with the partition's SPEF
read under its instance path. Constraints are the top's SDCs of each mode, with propagated clocks.

Every net with a load is annotated in every session; the 362 unannotated drivers have no load (the partitions'
78 each, unused adder carries and table read bits, and 50 at the top).

=========================  ===============  ===========  ======
Session                    Check            Worst slack  Time
=========================  ===============  ===========  ======
func, slow                 setup            +38.8 ps     846 s
func, fast                 hold             +4.9 ps      822 s
=========================  ===============  ===========  ======

The worst func setup path is inside the top (``u_egress_buffer4.write_pointer[1]`` to its bank memory) and the
worst hold path too (``u_egress_buffer3.queue_data[0][124]`` to ``[0][118]``). No path through a partition boundary
comes within 60 ps in setup or 18 ps in hold.

Worst func slack through each port group, for each placement (setup at slow / hold at fast, in ps):

=================  ===============  ===============  ===============  ===============
Ports              ``u_pair0``      ``u_pair1``      ``u_pair2``      ``u_pair3``
=================  ===============  ===============  ===============  ===============
``lane_rx_*``      64.7 / 21.2      91.5 / 23.8      91.5 / 23.6      60.8 / 18.9
``proto_rx_*``     60.9 / 21.2      86.7 / 24.6      86.4 / 25.5      64.2 / 19.4
``lane_tx_*``      160.4 / 22.9     155.7 / 22.7     158.4 / 23.2     164.2 / 22.2
``proto_tx_*``     94.3 / 21.5      89.1 / 28.2      87.8 / 27.7      94.5 / 19.6
``lane_enq_*``     740.4 / 52.2     762.4 / 55.5     764.1 / 49.4     822.1 / 44.3
``proto_enq_*``    726.3 / 42.9     726.5 / 52.3     725.8 / 48.5     777.2 / 49.0
``lane_head_*``    715.0 / 77.2     741.3 / 55.6     764.5 / 50.4     741.4 / 66.8
``proto_head_*``   732.4 / 43.4     745.2 / 56.6     756.6 / 49.5     783.3 / 61.2
``lane_grant_*``   700.8 / 98.1     776.9 / 74.1     790.0 / 67.3     777.8 / 75.5
``proto_grant_*``  736.5 / 90.9     768.9 / 75.2     767.0 / 71.0     706.8 / 74.3
``lane_xbi_*``     364.3 / 112.9    479.9 / 50.1     481.7 / 56.5     364.8 / 89.4
``proto_xbi_*``    456.0 / 50.7     506.0 / 50.8     450.9 / 48.1     373.9 / 72.6
``lane_egr_*``     707.2 / 53.5     682.7 / 55.8     600.9 / 59.0     671.0 / 52.3
``proto_egr_*``    628.2 / 67.2     632.3 / 85.1     625.3 / 67.0     642.2 / 57.1
``lane_ecrd_*``    608.7 / 148.7    753.8 / 73.1     782.6 / 67.7     678.9 / 109.3
``proto_ecrd_*``   696.8 / 78.5     780.5 / 56.6     792.2 / 50.0     662.4 / 139.5
``ring_in_*``      9416.2 / 48.3    9401.7 / 42.8    9396.1 / 59.8    4471.0 / 23.9
``ring_out_*``     9067.5 / 201.2   9416.2 / 48.3    9401.7 / 42.8    9396.1 / 59.8
``ring_rst_n``     9725.5 / 65.4    9753.0 / 54.2    9727.8 / 62.6    9749.6 / 54.7
``rst_n``          842.8 / 53.5     817.7 / 70.1     828.6 / 64.8     846.5 / 50.3
``scan_in*``       213.5 / 164.3    249.2 / 144.2    257.0 / 117.3    400.0 / 22.2
``scan_out*``      227.8 / 251.6    279.6 / 231.8    385.1 / 107.5    437.6 / 79.3
=================  ===============  ===============  ===============  ===============

Each figure is the whole path's slack against the top's constraints, so it does not split between the levels; the
full paths, with each level's share, are in ``build/checks/flat_timing/func_*_groups.rpt``. The closest boundary
paths are the west inputs into ``u_pair0`` and ``u_pair3`` (60.8 to 64.7 ps, ending on the ``reserved`` registers
of the receive fronts, as at placement); the east groups keep 364 ps or more, and the tightest of those, the
crossbar data, differs by up to 132 ps between placements.

Shift mode, ``flat-timing-shift-setup-slow`` and ``flat-timing-shift-hold-fast`` at the same commit, every loaded net
annotated: setup passes with +4141.9 ps (537 s). Hold FAILS by -3.3 ps (TNS -3.3 ps, one end, 511 s): from
``u_pair0/u_ring_node.core_up`` (``clk``) into its synchronizer ``u_pair0/u_ring_node.u_core_up_sync.meta``
(``ring_clk``), which the shift SDC times as one clock. The partition alone meets this in shift with +10.9 ps
(flat-timing-pair-01); linked into the top it loses 14.2 ps, for a reason not yet traced. It is open.
