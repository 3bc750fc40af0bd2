# Port pair settings after placement

# Kept apart from settings.tcl so that the stages up to placement do not run again for these

# Scan shift constraints
set shift_sdc_file $::env(PAIR_SHIFT_SDC)

# Output ports
set output_buffer BUFx6f_ASAP7_75t_L
set input_buffer BUFx2_ASAP7_75t_L

# Clock tree
set clock_wire_layer M5
# A BUFx4f root cell on each tree, so also behind each gate that has a tree, and BUFx4f at the register clusters.
# BUFx12f stays in the list for the trunk: without it the insertion delay grew from 348 to 437 ps, and the top's
# tree with it. A BUFx12f root cell brought it to 321 ps but cost 0.7 mW a partition, and that attempt's top did not
# route clean (runs/clock-power-02).
set clock_root_buffer BUFx4f_ASAP7_75t_L
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_sink_buffer BUFx4f_ASAP7_75t_L
# A clock gate with at most this many registers behind it drives them itself, with no tree behind it,
set leaf_gate_registers 8
# and whose registers lie within this span, across and up together, in um
set leaf_gate_span 20
set clock_max_skew 30
set memory_clock_buffer BUFx4f_ASAP7_75t_L
# Each memory's own clock buffer takes about this much at the fast corner, and the memory is clocked this much
# ahead of the registers below its root. Each um from the tapped net counts as this many ps against the choice.
set memory_clock_delay 20
set memory_clock_lead 20
set memory_clock_distance_weight 0.2
# The ring tree's registers may lead the core's by this much at the fast corner
set ring_clock_lead 10
set ring_clock_buffer BUFx4f_ASAP7_75t_L
set ring_clock_buffers_max 16

# Hold repair
# Hold inside a block reads 4 to 6 ps worse in flat timing than alone, so the block keeps that much in hand. The
# memories have a typical view only, so their inputs keep 10 ps more, put on their clock pins.
set hold_margin 5
# Shift-mode hold uncertainty from clk to ring_clk registers, against 10 ps elsewhere
set ring_hold_uncertainty 80
set memory_hold_margin 10
# The kit's delay cells, which the placement's cell list bars with all *xp* cells
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L}

# Fill
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
