name,figure,value
port_pair,bench_beats_per_cycle,7.373
port_pair,bench_first_beat_latency_after_idle_cycles,19
port_pair,bench_first_beat_latency_cycles,18
port_pair,bench_idle_end_ns,5115
port_pair,bench_idle_start_ns,1587
port_pair,bench_mixed_beats_per_cycle,7.53
port_pair,bench_mixed_end_ns,20464.2
port_pair,bench_mixed_start_ns,18112.2
port_pair,bench_workload_end_ns,17256
port_pair,bench_workload_start_ns,14904
port_pair,cell_area_um2,9522.1
port_pair,core_area_um2,25239
port_pair,die_area_um2,25796.1
port_pair,excepted_endpoints,174
port_pair,exceptions,6
port_pair,hold_slack_ns,0.009132
port_pair,max_delays_ns,1.176
port_pair,period_ns,1.176
port_pair,power_mw,44.0944
port_pair,setup_slack_ns,0.024446
port_pair,synth_cells,38883
port_pair,timed_endpoints,67690
port_pair,wire_length_um,469246
ramie_xsw,bench_beats_per_cycle,7.373
ramie_xsw,bench_first_beat_latency_after_idle_cycles,19
ramie_xsw,bench_first_beat_latency_cycles,18
ramie_xsw,bench_idle_end_ns,5115
ramie_xsw,bench_idle_start_ns,1587
ramie_xsw,bench_mixed_beats_per_cycle,7.53
ramie_xsw,bench_mixed_end_ns,20464.2
ramie_xsw,bench_mixed_start_ns,18112.2
ramie_xsw,bench_workload_end_ns,17256
ramie_xsw,bench_workload_start_ns,14904
ramie_xsw,cell_area_um2,13851.7
ramie_xsw,core_area_um2,171954
ramie_xsw,die_area_um2,171954
ramie_xsw,excepted_endpoints,178
ramie_xsw,exceptions,10
ramie_xsw,hold_slack_ns,0.006898
ramie_xsw,max_delays_ns,1.176
ramie_xsw,period_ns,1.176
ramie_xsw,power_mw,296.373
ramie_xsw,setup_slack_ns,0.054519
ramie_xsw,synth_cells,66915
ramie_xsw,timed_endpoints,64576
ramie_xsw,wire_length_um,1.11919e+06
