flat-timing-03: flat timing of top-route-04, both modes
=======================================================

``make flat-timing flat-timing-pair`` with the script of commit bba45e8, on the routed top of run top-route-04 linked
with the routed partition of pair-route-01 as ``u_pair0`` to ``u_pair3``, each with its own SPEF read under its
instance path, and on the partition alone with its own constraints. Every session passes. Every net with a load is
annotated (347 drivers at the top and 78 in the partition have no load), every register has a clock, and every
boundary port group has a constrained path in every placement and mode.

========================  ===============  ===========  ===========  =========
Session                   Check            ramie_xsw    port_pair    Top time
========================  ===============  ===========  ===========  =========
func, slow                setup            +52.8 ps     +51.0 ps     939 s
func, fast                hold             +5.1 ps      +8.7 ps      1000 s
shift, slow               setup            +4244.1 ps   +4274.0 ps   901 s
shift, fast               hold             +5.1 ps      +8.7 ps      932 s
========================  ===============  ===========  ===========  =========

The worst setup path is inside the top, from ``u_egress_buffer5.write_pointer[0]`` to its bank, and the worst hold
path in both modes too, between two registers of ``u_egress_buffer2.queue_data``. The ring inputs into ``u_pair3``,
which failed in flat-timing-02, keep +49.8 ps (func) and +88.4 ps (shift).

The first shift sessions on this layout, with the script of 1969033, passed as well (hold +6.8 ps), but they timed
only the registers that no clock gate drives. The shift SDC holds ``scan_en`` at 1, and the timer passes no clock
edge through a clock gate whose test enable is held, so every gated register went untimed, and the scan port groups
of all four partitions reported no constrained path without failing the run. The script now lifts that case
analysis in shift mode and keeps paths from ``scan_en`` itself untimed, and a run fails on an unclocked register or
on a port group without a constrained path. With the gated registers timed, the partition alone first failed shift
hold by 19.6 ps on a path from the freed ``scan_en`` port into a scan flop's ``SE`` pin, which the case analysis
never times; that is why paths from ``scan_en`` stay untimed. Both new rules were seen to fail on the partition with
bad constraints::

  flat-timing: FAIL: func_fast_hold: 110 register or latch clock pins without a clock (.../func_fast_hold_unclocked.rpt)
  flat-timing: FAIL: func_fast_hold: no constrained path through 2 port groups, scan_in* scan_out* and so on (172 s)

The first came from an SDC without ``ring_clk``, the second from one without the scan port delays.

Worst functional slack through each port group (setup at slow / hold at fast, in ps):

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

Worst shift slack through each port group (setup at slow / hold at fast, in ps):

=================  ===============  ===============  ===============  ===============
Ports              ``u_pair0``      ``u_pair1``      ``u_pair2``      ``u_pair3``    
=================  ===============  ===============  ===============  ===============
``lane_rx_*``      4376.4 / 19.5    4385.8 / 23.7    4382.6 / 24.8    4371.6 / 17.9  
``lane_tx_*``      4470.2 / 20.2    4463.4 / 20.5    4471.7 / 21.4    4468.0 / 20.6  
``lane_enq_*``     9563.0 / 50.4    9600.6 / 45.8    9610.1 / 49.8    9645.3 / 45.5  
``lane_head_*``    9545.3 / 81.5    9599.8 / 45.7    9605.8 / 48.9    9563.7 / 65.9  
``lane_grant_*``   9507.9 / 91.6    9597.3 / 73.7    9616.7 / 66.8    9586.8 / 73.9  
``lane_xbi_*``     9195.8 / 111.7   9305.1 / 47.2    9335.8 / 55.2    9221.3 / 92.5  
``lane_egr_*``     9545.1 / 52.4    9492.6 / 51.6    9419.6 / 53.2    9495.7 / 52.4  
``lane_ecrd_*``    9430.9 / 143.3   9588.2 / 69.1    9606.1 / 68.3    9498.2 / 110.5 
``proto_rx_*``     4493.2 / 19.7    4500.5 / 24.0    4498.4 / 24.8    4505.1 / 17.9  
``proto_tx_*``     4508.1 / 25.7    4503.0 / 23.4    4500.4 / 24.0    4506.5 / 18.5  
``proto_enq_*``    9546.5 / 36.2    9563.6 / 48.1    9548.5 / 47.3    9593.0 / 45.4  
``proto_head_*``   9558.0 / 36.4    9588.0 / 49.5    9584.5 / 48.2    9621.5 / 59.0  
``proto_grant_*``  9554.3 / 92.0    9587.3 / 79.6    9593.3 / 70.6    9515.5 / 74.6  
``proto_xbi_*``    9274.9 / 51.3    9322.4 / 39.8    9287.9 / 47.2    9216.4 / 70.0  
``proto_egr_*``    9470.4 / 66.9    9452.3 / 82.3    9440.5 / 63.1    9474.8 / 63.6  
``proto_ecrd_*``   9533.9 / 83.3    9608.7 / 53.7    9607.0 / 53.0    9492.9 / 133.0 
``ring_in_*``      9424.7 / 54.6    9425.2 / 51.6    9347.2 / 98.2    4330.5 / 88.4  
``ring_out_*``     9199.5 / 145.8   9424.7 / 54.6    9425.2 / 51.6    9347.2 / 98.2  
``ring_rst_n``     9612.1 / 118.8   9644.2 / 117.0   9602.8 / 124.2   9644.5 / 94.4  
``rst_n``          9668.2 / 52.6    9640.4 / 71.5    9653.3 / 64.4    9669.1 / 50.9  
``scan_in*``       4378.0 / 172.1   4367.1 / 145.0   4386.5 / 114.5   4505.7 / 23.1  
``scan_out*``      4412.5 / 243.0   4396.1 / 208.3   4657.4 / 108.3   4647.3 / 81.4  
=================  ===============  ===============  ===============  ===============

Each figure is the whole path's slack against the top's constraints. The reports are under
``build/checks/flat_timing`` and ``build/checks/flat_timing_pair``. Not run: the typical corner, and hold at the slow
corner and setup at the fast one.
