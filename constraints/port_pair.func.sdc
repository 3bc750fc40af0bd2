# Port pair partition, functional mode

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

# The banks and HopID tables have only a typical view, so they take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {fakeram_256x128 fakeram7_64x28}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {fakeram_256x128 fakeram7_64x28}]

# The tester holds scan_en low in functional mode.
set_case_analysis 0 [get_ports scan_en]

# Port load and drive
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

# Clock arrivals at the port registers
set core_arrival [at_mean_arrival clk]
set ring_arrival [at_mean_arrival ring_clk]

# Lane adapter link, west edge
set_input_delay {*}$core_arrival -max 570 [get_ports {lane_rx_valid lane_rx_last lane_rx_data* lane_tx_ready lane_tx_crd_valid lane_tx_crd_hopid*}]
set_input_delay {*}$core_arrival -min -15 [get_ports {lane_rx_valid lane_rx_last lane_rx_data* lane_tx_ready lane_tx_crd_valid lane_tx_crd_hopid*}]
set_output_delay {*}$core_arrival -max 530 [get_ports {lane_rx_ready lane_rx_crd_valid lane_rx_crd_hopid* lane_tx_valid lane_tx_last lane_tx_data*}]
set_output_delay {*}$core_arrival -min 0 [get_ports {lane_rx_ready lane_rx_crd_valid lane_rx_crd_hopid* lane_tx_valid lane_tx_last lane_tx_data*}]
# The credit HopID takes 720 ps of the top, not 500 like the rest of the link (flat-timing-04).
set_output_delay {*}$core_arrival -max 740 [get_ports lane_rx_crd_hopid*]

# Protocol adapter link, west edge
set_input_delay {*}$core_arrival -max 690 [get_ports {proto_rx_valid proto_rx_last proto_rx_data* proto_tx_ready proto_tx_crd_valid proto_tx_crd_hopid*}]
set_input_delay {*}$core_arrival -min -15 [get_ports {proto_rx_valid proto_rx_last proto_rx_data* proto_tx_ready proto_tx_crd_valid proto_tx_crd_hopid*}]
set_output_delay {*}$core_arrival -max 875 [get_ports {proto_rx_ready proto_rx_crd_valid proto_rx_crd_hopid* proto_tx_valid proto_tx_last proto_tx_data*}]
set_output_delay {*}$core_arrival -min 0 [get_ports {proto_rx_ready proto_rx_crd_valid proto_rx_crd_hopid* proto_tx_valid proto_tx_last proto_tx_data*}]

# Spine interface and core reset, east edge
set spine_inputs [get_ports {*_grant_* *_egr_valid *_egr_data* *_egr_last *_egr_wake rst_n}]
set spine_outputs [get_ports {*_enq_* *_head_* *_xbi_* *_egr_ready *_ecrd_* *_rx_wake}]
set_input_delay {*}$core_arrival -max 588 $spine_inputs
set_input_delay {*}$core_arrival -min 0 $spine_inputs
set_output_delay {*}$core_arrival -max 588 $spine_outputs
set_output_delay {*}$core_arrival -min -55 $spine_outputs
# The crossbar valid lines take up to 840 ps of the top (flat-timing-04).
set_output_delay {*}$core_arrival -max 860 [get_ports *_xbi_valid]

# Configuration ring and its reset
set ring_inputs [get_ports {ring_in_valid ring_in_data* ring_rst_n}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring_arrival -max 5330 $ring_inputs
set_input_delay {*}$ring_arrival -min 0 $ring_inputs
set_output_delay {*}$ring_arrival -max 5000 $ring_outputs
set_output_delay {*}$ring_arrival -min 0 $ring_outputs

# Scan pins are still in functional mode but must be timed. They take the top's budget plus the route from the
# south edge of the die.
set_input_delay {*}$core_arrival -max 800 [get_ports scan_in*]
set_input_delay {*}$core_arrival -min 0 [get_ports scan_in*]
set_output_delay {*}$core_arrival -max 770 [get_ports scan_out*]
set_output_delay {*}$core_arrival -min 0 [get_ports scan_out*]
