run,level,stage,commit,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,core_area_um2,cell_area_um2,cells,note
pair-place-01,port_pair,detailed placement,3138314,160.4,0.0,-12.0,0.0986,,25709.3,9192.9,43899,first placement of the partition RTL; slow setup and fast hold with ideal clocks
