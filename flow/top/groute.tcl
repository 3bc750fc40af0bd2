# Top global route

source flow/top/settings.tcl
source flow/top/route_settings.tcl
read_db $build_dir/cts.odb
source flow/common/corners.tcl
foreach corner {slow fast} {
  read_liberty -corner $corner $views_dir/port_pair_$corner.lib
}
set_mode func
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_max_fanout $max_fanout [current_design]
source flow/top/shift_mode.tcl
source flow/top/hold_margins.tcl
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/top/partition_clock.tcl

# Route on the gcell grid
puts "groute: routing"
global_route -congestion_report_file $report_dir/groute_congestion.rpt -verbose

# Report the first routes
estimate_parasitics -global_routing
set stage groute_first
source flow/common/timing_report.tcl
report_shift_hold $stage

# Keep each partition's ring_clk pin from coming early against its clk pin
foreach partition [get_cells -hierarchical -filter "ref_name == port_pair" *] {
  delay_partition_clock [get_full_name $partition] ring_clk clk $partition_ring_floor $partition_delay_buffer \
    $partition_delay_limit
}

# Repair setup on the global routes
global_route -start_incremental
puts "groute: repairing setup"
repair_timing -setup -setup_margin $setup_margin

# Repair hold in both modes, with the bank margin
set memories [get_cells -hierarchical -filter "ref_name =~ fakeram*" *]
set memory_clock_pins [get_pins -of_objects $memories -filter "name == clk"]
set_clock_uncertainty -hold [expr {10 + $memory_hold_margin}] $memory_clock_pins
unset_dont_use $hold_cells
puts "groute: repairing hold"
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
unset_clock_uncertainty -hold $memory_clock_pins

# Legalize and route the changed nets
detailed_placement
check_placement
global_connect
global_route -end_incremental -congestion_report_file $report_dir/groute_congestion.rpt

# Report and save
estimate_parasitics -global_routing
set stage groute
source flow/common/clock_report.tcl
report_partition_clocks $stage
report_partition_offsets $stage
source flow/common/timing_report.tcl
report_shift_hold $stage
write_db $build_dir/groute.odb
write_def $build_dir/groute.def
puts "groute: wrote $build_dir/groute.odb"
