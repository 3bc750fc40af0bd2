# Port pair views from the routed partition

source flow/pair/settings.tcl

# Read one corner's libraries
# Each corner gets a session of its own, because a view written with several corners loaded takes the slow
# clock-to-output.
set corner $::env(PAIR_VIEW_CORNER)
set corners [list $corner [dict get {slow SS typical TT fast FF} $corner]]
source flow/common/corners.tcl

# Read the routed partition
puts "views: reading $build_dir/final.odb for the $corner corner"
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc $::env(PAIR_VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $build_dir/route.spef

# Report the clock tree delays that go into the view
set stage views_$corner
set setup_corner $corner
set hold_corner $corner
source flow/common/clock_report.tcl

# Write the timing view
write_timing_model -corner $corner -library_name port_pair_$corner $build_dir/port_pair_$corner.lib.new
file rename -force $build_dir/port_pair_$corner.lib.new $build_dir/port_pair_$corner.lib
puts "views: wrote $build_dir/port_pair_$corner.lib"

# Write the abstract once
if {$corner eq "typical"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/port_pair.lef.new
  file rename -force $build_dir/port_pair.lef.new $build_dir/port_pair.lef
  puts "views: wrote $build_dir/port_pair.lef"
}
