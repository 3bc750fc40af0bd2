# Top detailed placement

source flow/top/settings.tcl
read_db $build_dir/global.odb
source flow/common/corners.tcl
foreach corner {slow fast} {
  if {[file exists $views_dir/port_pair_$corner.lib]} {
    read_liberty -corner $corner $views_dir/port_pair_$corner.lib
  }
}
read_sdc $sdc_file
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Legalize
detailed_placement
improve_placement
check_placement -verbose > $report_dir/place_check_placement.rpt

# Repair setup on the placed netlist
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose >> $report_dir/place_check_placement.rpt

# Join the new cells to the supply
global_connect

# Report and save
estimate_parasitics -placement
set stage place
source $build_dir/geometry.tcl
source flow/top/utilization.tcl
source flow/common/timing_report.tcl
# Estimate the static drop from the feed points
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -corner $setup_corner -vsrc $build_dir/bumps_$net_name.vsrc \
    -voltage_file $report_dir/place_${net_name}_voltage.csv
}
write_db $build_dir/place.odb
write_def $build_dir/place.def
puts "place: wrote $build_dir/place.odb"
