flat-timing-02: flat timing of top-route-03
===========================================

``make flat-timing`` (four sessions side by side, 18 min 20 s) at commit 151bdde, on the routed top of run
top-route-03 linked with the routed partition of pair-route-01 as ``u_pair0`` to ``u_pair3``, each with its own SPEF
read under its instance path. Every net with a load is annotated in every session.

=========================  ===============  ===========  ======
Session                    Check            Worst slack  Time
=========================  ===============  ===========  ======
func, slow                 setup            +44.8 ps     1041 s
func, fast                 hold             -6.3 ps      1066 s
shift, slow                setup            +4243.7 ps   718 s
shift, fast                hold             +6.6 ps      699 s
=========================  ===============  ===========  ======

The shift-mode miss of flat-timing-01 is gone. The ring node's ``core_up`` path into its synchronizer is no longer
among the 20 worst hold paths of either clock (every one of those keeps +9.9 ps or more), and the worst shift hold
path is now the top's own scan path between two ``u_pif`` registers (+6.6 ps).

Functional hold now FAILS at the fast corner with a total of -108.0 ps. The 20 worst paths of the ``ring_clk`` group
all run from the top's ``ring_in_data`` ports into the ring node of ``u_pair3`` (-6.3 ps to -3.2 ps). These ports are counted from the mean arrival of
``ring_clk`` (``at_mean_arrival``). In flat timing that mean runs over every ring register, the partitions' included,
and sits at 187.8 ps, while the top's own timing sees the partitions through their views and counts from the mean of
its own 117 ring registers, 243.7 ps. Feeding the partitions' ``ring_clk`` pins earlier in top-route-03 moved the flat
mean about 60 ps earlier, so the same input arrives that much earlier against ``u_pair3``'s registers. The top's
route stage reported these ends as met.

Report lines::

  flat-timing: FAIL: func_fast_hold: worst hold slack -6.3 ps (build/checks/flat_timing/func_fast_hold.rpt, 1066 s)
  Startpoint: ring_in_data[1] (input port clocked by ring_clk)
  Endpoint: u_pair3/u_ring_node.access_addr[1]$_DFFE_PP_
                        0.0  187.8 v input external delay
                      228.2  228.2   clock network delay (propagated)

The fix is in the top's flow: its stages keep 60 ps more hold on ``ring_in_valid`` and ``ring_in_data`` than the SDC
asks (``flow/top/hold_margins.tcl``), which covers the difference of the two references. Ring inputs have a 10 ns
period, so the hold cells cost them nothing in setup. Run top-route-04 and flat-timing-03 follow.

Worst func slack through each port group (setup at slow / hold at fast, in ps):

=================  ===============  ===============  ===============  ===============
Ports              ``u_pair0``      ``u_pair1``      ``u_pair2``      ``u_pair3``    
=================  ===============  ===============  ===============  ===============
``lane_rx_*``      83.7 / 17.3      90.3 / 24.1      88.2 / 24.8      95.0 / 14.6    
``lane_tx_*``      174.8 / 20.7     167.9 / 20.9     177.0 / 21.0     173.5 / 14.2   
``lane_enq_*``     750.5 / 49.2     674.9 / 93.0     715.6 / 87.0     809.3 / 48.6   
``lane_head_*``    714.4 / 84.3     656.7 / 56.8     679.8 / 48.8     744.7 / 67.1   
``lane_grant_*``   696.5 / 89.4     773.4 / 74.2     793.2 / 67.1     762.3 / 74.3   
``lane_xbi_*``     381.2 / 113.1    483.0 / 50.3     487.3 / 53.2     395.9 / 90.6   
``lane_egr_*``     714.7 / 55.1     664.8 / 55.8     587.2 / 75.0     670.9 / 51.4   
``lane_ecrd_*``    604.0 / 149.8    765.6 / 70.0     781.5 / 68.6     672.9 / 110.2  
``proto_rx_*``     91.2 / 17.3      85.0 / 24.5      83.6 / 24.7      90.4 / 14.4    
``proto_tx_*``     91.3 / 17.4      87.2 / 24.1      85.3 / 24.1      93.0 / 13.7    
``proto_enq_*``    610.1 / 43.4     629.4 / 91.8     636.6 / 55.6     770.8 / 45.2   
``proto_head_*``   656.3 / 82.9     649.3 / 96.1     673.0 / 85.6     795.2 / 60.3   
``proto_grant_*``  739.3 / 87.1     766.1 / 77.2     763.7 / 70.6     701.0 / 73.8   
``proto_xbi_*``    452.0 / 54.0     492.9 / 51.7     451.9 / 47.3     389.5 / 70.6   
``proto_egr_*``    641.1 / 67.8     627.9 / 84.3     614.3 / 67.7     660.6 / 57.4   
``proto_ecrd_*``   708.8 / 82.2     692.4 / 97.5     787.5 / 51.9     654.1 / 140.5  
``ring_in_*``      9424.7 / 52.4    9425.0 / 51.8    9346.3 / 98.7    4532.6 / -6.3  
``ring_out_*``     9123.2 / 146.4   9424.7 / 52.4    9425.0 / 51.8    9346.3 / 98.7  
``ring_rst_n``     9613.6 / 118.2   9645.1 / 116.6   9603.5 / 123.8   9642.8 / 94.7  
``rst_n``          843.4 / 53.4     818.6 / 70.2     830.0 / 63.9     845.7 / 50.2   
``scan_in*``       239.8 / 172.6    236.7 / 146.9    284.2 / 115.9    395.3 / 25.5   
``scan_out*``      208.1 / 249.1    256.1 / 232.7    383.1 / 106.7    439.6 / 80.9   
=================  ===============  ===============  ===============  ===============

Against flat-timing-01, the west inputs of ``u_pair0`` and ``u_pair3``, the closest in setup before, gained 19 and 34 ps
of setup (``lane_rx_*``: 64.7 to 83.7 ps and 60.8 to 95.0 ps) and lost about 4 ps of hold (21.2 to 17.3 ps and 18.9 to
14.6 ps). Only these groups and the ring groups were compared.
