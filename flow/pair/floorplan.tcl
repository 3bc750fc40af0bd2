# Port pair floorplan

source flow/pair/settings.tcl

# Read the kit
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
source flow/common/corners.tcl

# Read the design
read_verilog $netlist
link_design port_pair
read_sdc $sdc_file
source $platform/setRC.tcl

# Lay out the outline, tracks and macros
source $build_dir/outline.tcl
source $platform/openRoad/make_tracks.tcl
source $build_dir/macros.tcl

# Fix the macros
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Cut rows and place taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo
source flow/common/short_row_taps.tcl

# Build the power grid
source flow/pair/pdn.tcl

# Place the pins
source $build_dir/pins.tcl

# Swap in scan flops
source flow/common/scan_swap.tcl
global_connect

# Report and save
report_design_area
write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
puts "floorplan: wrote $build_dir/floorplan.odb"
