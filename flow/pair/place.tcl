# Port pair detailed placement

source flow/pair/settings.tcl
read_db $build_dir/global.odb
source flow/common/corners.tcl
read_sdc $sdc_file
set_max_fanout $max_fanout [current_design]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Legalize the placement
detailed_placement
improve_placement
check_placement

# Repair setup on the placed netlist
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

# Join repair buffers to the supply
global_connect

# Check the supply connections
check_power_grid -net VDD
check_power_grid -net VSS

# Report and save
estimate_parasitics -placement
set stage place
source flow/common/timing_report.tcl
write_db $build_dir/place.odb
write_def $build_dir/place.def
puts "place: wrote $build_dir/place.odb"
