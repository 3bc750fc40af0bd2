# Top fill

source flow/top/settings.tcl
source flow/top/route_settings.tcl
read_db $build_dir/route.odb

# Fill the rows
puts "final: filling"
filler_placement $fill_cells
global_connect
check_placement

# Check the supply connections
check_power_grid -net VDD
check_power_grid -net VSS

# Save
write_db $build_dir/final.odb
write_def $build_dir/final.def
puts "final: wrote $build_dir/final.odb"
