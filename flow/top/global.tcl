# Top global placement

source flow/top/settings.tcl
source $::env(TOP_HOOKS)
read_db $build_dir/floorplan.odb
source flow/common/corners.tcl
foreach corner {slow fast} {
  if {[file exists $views_dir/port_pair_$corner.lib]} {
    read_liberty -corner $corner $views_dir/port_pair_$corner.lib
  }
}
read_sdc $sdc_file
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Buffer the ports in the west channel
buffer_ports -inputs -outputs

# Place the cells for wire length
# Timing-driven placement added a quarter of the cell area in buffers and still ended 10 ps worse.
global_placement -density $place_density {*}$global_placement_options

# Stitch the top's scan chains by location on scan_in[39:32]
source flow/common/scan_stitch.tcl

# Repair slew, load and fanout
# scan_en is held by case analysis, which repair leaves unbuffered unless told otherwise.
estimate_parasitics -placement
set_max_fanout $max_fanout [current_design]
repair_design {*}$repair_design_options
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H

# Join the new cells to the supply
global_connect

# Report the global placement
report_design_area
write_db $build_dir/global.odb
write_def $build_dir/global.def
puts "global: wrote $build_dir/global.odb"
