# Top hold margins

# Keep extra hold on the ring inputs
# Flat timing counts these ports from the mean of every ring_clk register, the partitions' included, which comes
# about 56 ps before the mean of the top's own ring registers that this level counts from.
set_mode func
set_input_delay {*}[at_mean_arrival ring_clk] -min -$ring_input_hold_margin [get_ports {ring_in_valid ring_in_data*}]
