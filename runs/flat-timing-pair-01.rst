flat-timing-pair-01: the flat timing script on the routed partition alone
=========================================================================

``make flat-timing-pair`` at commit 5b0e585, on the routed partition of pair-route-01 (``build/port_pair/final.def``
written at 00:22 on 24 December, with ``build/port_pair/route.spef``) and the partition's own SDCs. It runs
``scripts/flat_timing.tcl`` as ``make flat-timing`` does for the top, with no partition instances, to show the
script on a real layout before the top is routed.

Every net with a load is annotated; the 78 unannotated drivers have no load (unused ``CON`` outputs of full adders
and three unused read bits of each table memory). The slacks are those of the route stage.

=========================  ===============  ===========  ======
Session                    Check            Worst slack  Time
=========================  ===============  ===========  ======
func, slow                 setup            +51.0 ps     104 s
func, fast                 hold             +8.7 ps      111 s
shift, slow                setup            +4390.5 ps   78 s
shift, fast                hold             +10.9 ps     85 s
=========================  ===============  ===========  ======

Worst path through each port group, func, against the partition's budgets:

================  ================  ============  ================================================
Ports             Setup (slow)      Hold (fast)   Setup end
================  ================  ============  ================================================
``lane_rx_*``     +92.2 ps          +19.4 ps      ``u_lane_rx.reserved[3]``
``proto_rx_*``    +87.1 ps          +17.4 ps      ``u_proto_rx.reserved[1]``
``lane_tx_*``     +178.4 ps         +14.0 ps      ``u_lane_egress.skid_count[3]``
``proto_tx_*``    +86.5 ps          +17.2 ps      ``u_proto_egress.skid_count[3]``
``scan_out*``     +51.0 ps          +53.6 ps      ``scan_out[7]``
``scan_in*``      +145.7 ps         +18.2 ps      ``u_proto_queue.next_beats[100][0]`` (SI)
east groups       +253.4 ps         +17.2 ps      ``lane_xbi_data[65]``; the others +278 ps or more
================  ================  ============  ================================================

The full paths are in ``build/checks/flat_timing_pair/*_groups.rpt``. These are the partition's budgets seen from
inside; the flat run of the top, which the budgets are to be revised from, waits for ``build/ramie_xsw/final.def``
and ``route.spef`` (``make flat-timing`` fails on the missing DEF until then).
