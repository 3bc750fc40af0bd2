run,level,stage,commit,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,core_area_um2,cell_area_um2,cells,note
pair-place-01,port_pair,detailed placement,3138314,160.4,0.0,-12.0,0.0986,,25709.3,9192.9,43899,first placement of the partition RTL; slow setup and fast hold with ideal clocks
pair-place-02,port_pair,detailed placement,3099310 + plain global placement,168.3,0.0,-11.7,0.0983,,25709.3,9001.5,42609,global placement for wire length instead of timing-driven; kept
