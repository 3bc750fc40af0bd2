# Port pair global placement

source flow/pair/settings.tcl
source $::env(PAIR_HOOKS)
read_db $build_dir/floorplan.odb
source flow/common/corners.tcl
read_sdc $sdc_file
set_max_fanout $max_fanout [current_design]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place the cells for wire length
# Timing-driven placement gave 13% more wire and 1,300 more cells here for 8 ps less slack.
global_placement -density $place_density {*}$global_placement_options

# Stitch the scan chains by location
source flow/common/scan_stitch.tcl

# Repair slew, load and fanout
# scan_en is held by case analysis, which repair leaves unbuffered unless told otherwise.
estimate_parasitics -placement
repair_design {*}$repair_design_options
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H

# Join lockup latches and repair buffers to the supply
global_connect

# Report and save
report_design_area
write_db $build_dir/global.odb
write_def $build_dir/global.def
puts "global: wrote $build_dir/global.odb"
