# Top views from the routed layout

source flow/top/settings.tcl
set view_dir $::env(TOP_VIEW_DIR)
set report_dir $view_dir/reports
file mkdir $report_dir

# Read one corner's libraries and the partition's view of the same corner
# Each corner gets a session of its own, because a view written with several corners loaded takes the slow
# clock-to-output.
set corner $::env(TOP_VIEW_CORNER)
set corners [list $corner [dict get {slow SS typical TT fast FF} $corner]]
source flow/common/corners.tcl
read_liberty -corner $corner $views_dir/port_pair_$corner.lib

# Read the routed top
puts "views: reading $build_dir/final.odb for the $corner corner"
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc $::env(TOP_VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $build_dir/route.spef

# Report the clock tree delays that go into the view
set stage views_$corner
set setup_corner $corner
set hold_corner $corner
source flow/common/clock_report.tcl

# Write the timing view
write_timing_model -corner $corner -library_name ramie_xsw_$corner $view_dir/ramie_xsw_$corner.lib.new
file rename -force $view_dir/ramie_xsw_$corner.lib.new $view_dir/ramie_xsw_$corner.lib
puts "views: wrote $view_dir/ramie_xsw_$corner.lib"

# Write the abstract once
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/ramie_xsw.lef.new
  file rename -force $view_dir/ramie_xsw.lef.new $view_dir/ramie_xsw.lef
  puts "views: wrote $view_dir/ramie_xsw.lef"
}
