# Ramie-XSW top, scan shift mode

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

# The egress banks have only a typical view, so they take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells fakeram_256x128]

# The tester holds scan_en high while it shifts.
set_case_analysis 1 [get_ports scan_en]

# Port load and drive
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

# Clock arrivals at the port registers
set core_arrival [at_mean_arrival clk]
set ring_arrival [at_mean_arrival ring_clk]

# Configuration ring
set ring_inputs [get_ports {ring_in_valid ring_in_data* ring_rst_n}]
set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_input_delay {*}$ring_arrival -max 5000 $ring_inputs
set_input_delay {*}$ring_arrival -min 0 $ring_inputs
set_output_delay {*}$ring_arrival -max 5000 $ring_outputs
set_output_delay {*}$ring_arrival -min 0 $ring_outputs

# Adapter links, scan and core reset
set core_inputs [get_ports -filter "direction == input" {up_* dn1_* dn2_* dn3_* pcie_* usb3_* dp1_* dp2_* scan_* rst_n}]
set core_outputs [get_ports -filter "direction == output" {up_* dn1_* dn2_* dn3_* pcie_* usb3_* dp1_* dp2_* scan_*}]
set_input_delay {*}$core_arrival -max 5000 $core_inputs
set_input_delay {*}$core_arrival -min 0 $core_inputs
set_output_delay {*}$core_arrival -max 5000 $core_outputs
set_output_delay {*}$core_arrival -min 0 $core_outputs
