# Port pair partition, scan shift mode

source /opt/signoff/sdc.tcl

# Shift clocks
# The tester drives both clocks in phase at the shift rate, so they are timed together.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk ring_clk}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The banks and HopID tables have only a typical view, so they take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {fakeram_256x128 fakeram7_64x28}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {fakeram_256x128 fakeram7_64x28}]

# The tester holds scan_en high while it shifts.
set_case_analysis 1 [get_ports scan_en]

# Port load and drive
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

# Clock arrivals at the port registers
set core_arrival [at_mean_arrival clk]
set ring_arrival [at_mean_arrival ring_clk]

# Adapter links, west edge
set_input_delay {*}$core_arrival -max 5110 [get_ports {*_rx_valid *_rx_last *_rx_data* *_tx_ready *_tx_crd_valid *_tx_crd_hopid*}]
set_input_delay {*}$core_arrival -min -10 [get_ports {*_rx_valid *_rx_last *_rx_data* *_tx_ready *_tx_crd_valid *_tx_crd_hopid*}]
set_output_delay {*}$core_arrival -max 5275 [get_ports {*_rx_ready *_rx_crd_valid *_rx_crd_hopid* *_tx_valid *_tx_last *_tx_data*}]
set_output_delay {*}$core_arrival -min -5 [get_ports {*_rx_ready *_rx_crd_valid *_rx_crd_hopid* *_tx_valid *_tx_last *_tx_data*}]

# Spine interface and core reset, east edge
set spine_inputs [get_ports {*_grant_* *_egr_valid *_egr_data* *_egr_last *_egr_wake rst_n}]
set spine_outputs [get_ports {*_enq_* *_head_* *_xbi_* *_egr_ready *_ecrd_* *_rx_wake}]
set_input_delay {*}$core_arrival -max 5000 $spine_inputs
set_input_delay {*}$core_arrival -min 0 $spine_inputs
set_output_delay {*}$core_arrival -max 5000 $spine_outputs
set_output_delay {*}$core_arrival -min -50 $spine_outputs

# Configuration ring and its reset
set ring_inputs [get_ports {ring_in_valid ring_in_data* ring_rst_n}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring_arrival -max 5310 $ring_inputs
set_input_delay {*}$ring_arrival -min 0 $ring_inputs
set_output_delay {*}$ring_arrival -max 5000 $ring_outputs
set_output_delay {*}$ring_arrival -min 0 $ring_outputs

# The scan pins take the top's budget plus the route from the south edge of the die.
set_input_delay {*}$core_arrival -max 5510 [get_ports scan_in*]
set_input_delay {*}$core_arrival -min 0 [get_ports scan_in*]
set_output_delay {*}$core_arrival -max 5460 [get_ports scan_out*]
set_output_delay {*}$core_arrival -min 0 [get_ports scan_out*]
set_input_delay {*}$core_arrival -max 5000 [get_ports scan_en]
set_input_delay {*}$core_arrival -min 0 [get_ports scan_en]
