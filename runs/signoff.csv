name,figure,value
port_pair,bench_beats_per_cycle,7.373
port_pair,bench_first_beat_latency_after_idle_cycles,19
port_pair,bench_first_beat_latency_cycles,18
port_pair,bench_idle_end_ns,5115
port_pair,bench_idle_start_ns,1587
port_pair,bench_workload_end_ns,17256
port_pair,bench_workload_start_ns,14904
port_pair,cell_area_um2,9750.17
port_pair,core_area_um2,25250.2
port_pair,die_area_um2,26487.5
port_pair,excepted_endpoints,174
port_pair,exceptions,6
port_pair,hold_slack_ns,0.009201
port_pair,max_delays_ns,1.176
port_pair,period_ns,1.176
port_pair,power_mw,22.1325
port_pair,setup_slack_ns,0.059091
port_pair,synth_cells,38508
port_pair,timed_endpoints,67980
port_pair,wire_length_um,432401
ramie_xsw,bench_beats_per_cycle,7.373
ramie_xsw,bench_first_beat_latency_after_idle_cycles,19
ramie_xsw,bench_first_beat_latency_cycles,18
ramie_xsw,bench_idle_end_ns,5115
ramie_xsw,bench_idle_start_ns,1587
ramie_xsw,bench_workload_end_ns,17256
ramie_xsw,bench_workload_start_ns,14904
ramie_xsw,cell_area_um2,12880.2
ramie_xsw,core_area_um2,175501
ramie_xsw,die_area_um2,175501
ramie_xsw,excepted_endpoints,178
ramie_xsw,exceptions,10
ramie_xsw,hold_slack_ns,0.007233
ramie_xsw,max_delays_ns,1.176
ramie_xsw,period_ns,1.176
ramie_xsw,power_mw,156.228
ramie_xsw,setup_slack_ns,0.08116
ramie_xsw,synth_cells,59266
ramie_xsw,timed_endpoints,58882
ramie_xsw,wire_length_um,1.03808e+06
