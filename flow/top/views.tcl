# Partition views from its placed database

# Read one corner's libraries
# Each corner gets a session of its own, because a view written with several corners loaded takes the slow clock-to-output.
set corner $::env(TOP_VIEW_CORNER)
set views_dir $::env(TOP_VIEWS)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set cell_groups {AO_@_nldm_211120.lib.gz INVBUF_@_nldm_220122.lib.gz OA_@_nldm_211120.lib.gz
                 SIMPLE_@_nldm_211120.lib.gz SEQ_@_nldm_220123.lib}
set thresholds {LVT SLVT}
set corners [list $corner [dict get {slow SS fast FF} $corner]]
set macro_libs [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_64x28.lib]
set dont_use_cells {}
source flow/common/corners.tcl

# Read the partition
read_db $::env(TOP_PAIR_DB)
read_sdc $::env(TOP_PAIR_VIEW_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# Write the timing view
write_timing_model -corner $corner -library_name port_pair_$corner $views_dir/port_pair_$corner.lib
puts "views: wrote $views_dir/port_pair_$corner.lib"

# Write the abstract once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/port_pair.lef.new
  puts "views: wrote $views_dir/port_pair.lef.new"
}
