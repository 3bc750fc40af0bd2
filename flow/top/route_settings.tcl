# Top settings after placement

# Kept apart from settings.tcl so that the stages up to placement do not run again for these

# Scan shift constraints
set shift_sdc_file $::env(TOP_SHIFT_SDC)

# Clock tree
set clock_wire_layer M5
# BUFx4f at the register clusters, as in the partition (runs/clock-power-02)
set clock_root_buffer BUFx12f_ASAP7_75t_L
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
set partition_clock_buffer BUFx12f_ASAP7_75t_L
# Fast-corner time of each partition's ring_clk pin after its clk pin, midway in the window its shift paths allow.
# The partition keeps 70 ps more hold on its paths from clk into ring_clk registers, so its shift hold allows the
# ring_clk pin about 65 ps before to 95 ps after its clk pin, less about 19 ps at each end for the derates on the
# top's trees above the pins. The ring tree reached u_pair0, the farthest from the ring_clk port, no earlier than
# 34 ps after its clk pin.
set partition_ring_offset 15
# On the global routes each ring_clk pin must come no earlier than this after its clk pin. The route moved the
# offset by 5 ps at most from there (release-03), and flat timing's shift hold from ring_clk into clk registers of
# u_pair3 failed by 1.8 ps with the pin 38 ps early.
set partition_ring_floor 0
set partition_delay_buffer BUFx4f_ASAP7_75t_L
set partition_delay_limit 8

# Hold repair
# The banks have a typical view only, so their inputs keep 10 ps more, put on their clock pins.
set hold_margin 5
set memory_hold_margin 10
# The kit's delay cells, which the placement's cell list bars with all *xp* cells
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L}
# Extra hold on the ring inputs, for flat timing's earlier reference
set ring_input_hold_margin 60

# Extraction
set extraction_rules $platform/rcx_patterns.rules

# Fill
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
