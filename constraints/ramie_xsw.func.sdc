# Ramie-XSW top, functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# Ring handshake crossings
# The clocks are asynchronous and meet only in the ring node's handshake, whose address and data are held while the request crosses two flops. Bound each path to one core period, so that the held word has settled before the synchronized request is seen.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk] 1176
# The acknowledge and read data go back under the same bound.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk] 1176
# Hold has no meaning between unrelated clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold has no meaning between unrelated clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The egress banks have only a typical view, so they take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells fakeram_256x128]

# The tester holds scan_en low in functional mode.
set_case_analysis 0 [get_ports scan_en]

# Port load and drive
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

# Clock arrivals at the port registers
set core_arrival [at_mean_arrival clk]
set ring_arrival [at_mean_arrival ring_clk]

# Lane adapter links
set lane_ports {up_* dn1_* dn2_* dn3_*}
set_input_delay {*}$core_arrival -max 470 [get_ports -filter "direction == input" $lane_ports]
set_input_delay {*}$core_arrival -min 0 [get_ports -filter "direction == input" $lane_ports]
set_output_delay {*}$core_arrival -max 470 [get_ports -filter "direction == output" $lane_ports]
set_output_delay {*}$core_arrival -min 0 [get_ports -filter "direction == output" $lane_ports]

# Protocol adapter links
set protocol_ports {pcie_* usb3_* dp1_* dp2_*}
set_input_delay {*}$core_arrival -max 590 [get_ports -filter "direction == input" $protocol_ports]
set_input_delay {*}$core_arrival -min 0 [get_ports -filter "direction == input" $protocol_ports]
set_output_delay {*}$core_arrival -max 590 [get_ports -filter "direction == output" $protocol_ports]
set_output_delay {*}$core_arrival -min 0 [get_ports -filter "direction == output" $protocol_ports]

# Configuration ring
set_input_delay {*}$ring_arrival -max 5000 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring_arrival -min 0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring_arrival -max 5000 [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_arrival -min 0 [get_ports {ring_out_valid ring_out_data*}]

# Scan pins are still in functional mode but must be timed. The short budget leaves the rest of the period for
# the route from the south edge to the farthest partition.
set_input_delay {*}$core_arrival -max 300 [get_ports scan_in*]
set_input_delay {*}$core_arrival -min 0 [get_ports scan_in*]
set_output_delay {*}$core_arrival -max 300 [get_ports scan_out*]
set_output_delay {*}$core_arrival -min 0 [get_ports scan_out*]

# Asynchronous resets
# rst_n is asynchronous and reaches only its two-flop synchronizer. Bound the wire to it within a core period.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 1176
# Hold has no meaning for an asynchronous pin.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n is asynchronous and reaches only its two-flop synchronizer. Bound the wire to it within a core period.
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] 1176
# Hold has no meaning for an asynchronous pin.
set_false_path -hold -from [get_ports ring_rst_n]
