# Top floorplan

source flow/top/settings.tcl

# Read the kit and the partition views
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
source flow/common/corners.tcl
foreach corner {slow fast} {
  if {[file exists $views_dir/port_pair_$corner.lib]} {
    read_liberty -corner $corner $views_dir/port_pair_$corner.lib
  }
}

# Read the design
read_verilog $netlist
link_design ramie_xsw
read_sdc $sdc_file
source $platform/setRC.tcl

# Outline and macros
source $build_dir/geometry.tcl
initialize_floorplan -site $site -die_area $die_area -core_area $die_area
source $platform/openRoad/make_tracks.tcl
set block [ord::get_db_block]
foreach {name x y orientation} $macro_places {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
}
puts "floorplan: [expr {[llength $macro_places] / 4}] macros placed"

# Cut rows and place taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
source flow/common/short_row_taps.tcl

# Build the power grid and record its feed points
source flow/top/pdn.tcl
source flow/top/bumps.tcl

# Place the ports beside the partition pins
foreach {name layer x y} $pin_places {
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}
puts "floorplan: [expr {[llength $pin_places] / 4}] ports placed"

# Swap in scan flops
source flow/common/scan_swap.tcl
global_connect

# Report the floorplan
check_power_grid -net VDD > $report_dir/floorplan_power_grid.rpt
check_power_grid -net VSS >> $report_dir/floorplan_power_grid.rpt
report_design_area
write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
puts "floorplan: wrote $build_dir/floorplan.odb"
