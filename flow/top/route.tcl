# Top detailed route

source flow/top/settings.tcl
source flow/top/route_settings.tcl
source $::env(TOP_HOOKS)
read_db $build_dir/groute.odb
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
set drc_report $report_dir/route_drc.rpt

# Route on the tracks
puts "route: routing"
detailed_route -output_drc $drc_report -verbose 1

# Time on the extracted wires
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/route_first.spef
read_spef $build_dir/route_first.spef
set stage route_first
source flow/common/timing_report.tcl
report_shift_hold $stage

# Repair hold in both modes, with the bank margin
global_route -start_incremental
set memories [get_cells -hierarchical -filter "ref_name =~ fakeram*" *]
set memory_clock_pins [get_pins -of_objects $memories -filter "name == clk"]
set_clock_uncertainty -hold [expr {10 + $memory_hold_margin}] $memory_clock_pins
unset_dont_use $hold_cells
puts "route: repairing hold"
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
unset_clock_uncertainty -hold $memory_clock_pins

# Repair slew on the extracted wires, the scan_en tree included
# Both modes hold scan_en by case analysis, so its tree carries no slew unless repair is told of it. On the
# release run's layout a delay cell that the hold repair had put on it drove a 53 um branch at 376 ps at the slow
# corner, against the 320 ps limit.
puts "route: repairing slew"
repair_design {*}$repair_design_options

# Place and route the new cells
detailed_placement
check_placement
global_connect
global_route -end_incremental
puts "route: routing the repaired nets"
detailed_route -output_drc $drc_report -verbose 1

# Count what the router left
set handle [open $drc_report]
set violations [regexp -all -line {^violation type} [read $handle]]
close $handle
puts "route: $violations violations left"

# Save before extraction, which drops the router's patches
write_db $build_dir/route.odb
write_def $build_dir/route.def
puts "route: wrote $build_dir/route.odb"

# Report on the extracted wires
extract_parasitics -ext_model_file $extraction_rules
write_spef $build_dir/route.spef
read_spef $build_dir/route.spef
set stage route
source flow/common/clock_report.tcl
report_partition_clocks $stage
report_partition_offsets $stage
source flow/common/timing_report.tcl
report_shift_hold $stage
