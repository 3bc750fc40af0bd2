# Top clock tree

source flow/top/settings.tcl
source flow/top/route_settings.tcl
source $::env(TOP_HOOKS)
read_db $build_dir/place.odb
source flow/common/corners.tcl
foreach corner {slow fast} {
  read_liberty -corner $corner $views_dir/port_pair_$corner.lib
}
set_mode func
read_sdc $sdc_file
set_max_fanout $max_fanout [current_design]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/top/partition_clock.tcl
set block [ord::get_db_block]

# Estimate clock wires on M5
# The platform's estimate is 51 ohm/um, M5 has about a third of that.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Take the banks off the clock
# The tree builder would give them a tree of their own, ahead of the registers. The partitions stay on it: their
# views give the tree builder their insertion delays.
set memory_pins {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    set pin [$inst findITerm clk]
    lappend memory_pins $pin [$pin getNet]
    $pin disconnect
  }
}
puts "cts: took [expr {[llength $memory_pins] / 2}] bank clock pins off the tree"

# Build the trees
puts "cts: building the clock trees"
source flow/common/leaf_gates.tcl
set leaf_gates [small_clock_gates $leaf_gate_registers $leaf_gate_span]
puts "cts: [llength $leaf_gates] clock gates drive their registers without a tree"
clock_tree_leaf_gates $leaf_gates
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_buffer $clock_sink_buffer \
  {*}$clock_tree_options
set_propagated_clock [all_clocks]

# Hang each memory on its register tree
source flow/common/memory_clock.tcl
estimate_parasitics -placement
hang_memories $memory_pins fast clk

# Stitch the scan chains again by clock leaf
source flow/common/scan_reorder.tcl

# Time ports from the mean clock arrival
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_max_fanout $max_fanout [current_design]
source flow/top/shift_mode.tcl
source flow/top/hold_margins.tcl
estimate_parasitics -placement

# Feed each partition's ring_clk pin shortly after its clk pin
foreach partition [get_cells -hierarchical -filter "ref_name == port_pair" *] {
  align_partition_clock [get_full_name $partition] ring_clk clk $partition_ring_offset $partition_clock_buffer
}

# Report the tree before repair
set stage cts_tree
source flow/common/clock_report.tcl
report_partition_clocks $stage
report_partition_offsets $stage
source flow/common/timing_report.tcl
report_shift_hold $stage

# Repair setup
puts "cts: repairing setup"
repair_timing -setup -setup_margin $setup_margin

# Repair hold in both modes, with the bank margin on their clock pins
set memories [get_cells -hierarchical -filter "ref_name =~ fakeram*" *]
set memory_clock_pins [get_pins -of_objects $memories -filter "name == clk"]
unset_dont_use $hold_cells
set_clock_uncertainty -hold [expr {10 + $memory_hold_margin}] $memory_clock_pins
puts "cts: repairing hold"
repair_timing -hold -hold_margin $hold_margin
repair_design {*}$repair_design_options
repair_timing -hold -hold_margin $hold_margin
unset_clock_uncertainty -hold $memory_clock_pins
set_dont_use $hold_cells

# Legalize
detailed_placement
check_placement
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Report and save
estimate_parasitics -placement
set stage cts
source flow/common/clock_report.tcl
report_partition_clocks $stage
report_partition_offsets $stage
source flow/common/timing_report.tcl
report_shift_hold $stage
write_db $build_dir/cts.odb
write_def $build_dir/cts.def
puts "cts: wrote $build_dir/cts.odb"
