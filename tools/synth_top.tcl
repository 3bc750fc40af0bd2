# Top-level synthesis

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set out_dir $::env(TOP_SYNTH_DIR)
file mkdir $out_dir

# Read LVT at the slow corner
foreach group {AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz OA_LVT_SS_nldm_211120.lib.gz
               SIMPLE_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib} {
  read_liberty $lib_dir/asap7sc7p5t_$group
}

# Read SLVT logic
# Flops come from LVT alone, so that the scan swap finds an SDFH of the same threshold for each one.
foreach group {AO_SLVT_SS_nldm_211120.lib.gz INVBUF_SLVT_SS_nldm_220122.lib.gz OA_SLVT_SS_nldm_211120.lib.gz
               SIMPLE_SLVT_SS_nldm_211120.lib.gz} {
  read_liberty $lib_dir/asap7sc7p5t_$group
}

# Read the macro views last
read_liberty $lib_dir/fakeram_256x128.lib
set partition_lib $::env(TOP_PARTITION_LIB)
if {[file exists $partition_lib]} {
  read_liberty $partition_lib
  puts "synth_top: port_pair timed by $partition_lib"
} else {
  puts "synth_top: port_pair has no timing view yet, so paths to it are guessed"
}

# Keep scan swap possible
# DFFHQx4 and DFFLQx4 have no scan twin and asynchronous flops have none at all. The larger
# clock gates stay out so that ICGx1 is the only gate that synthesis adds.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN*
              ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
set_design_rules -same_polarity

# Keep every register of the source
set_register_policy keep
set_keep_registers

# Gate register banks with ICGx1
# Up to 48 registers on one enable share a gate, as in the partition (tools/synth.tcl).
set_clock_gating -cells ICGx1_ASAP7_75t_L -max_bits 48

# Keep the allocator and path state whole
# Their logic cells then carry the unit's name, so counts and placement reports can find them.
set_keep_hierarchy allocator path_state

# Read the top with the partition as a black box
read_rtl -top ramie_xsw -blackbox port_pair {*}$::env(TOP_RTL)
read_sdc -read_dir /opt/signoff $::env(TOP_SDC)

# Keep the instantiated clock gates
set instantiated_gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $instantiated_gates] > 0} {
  set_dont_touch $instantiated_gates
}
puts "synth_top: [llength $instantiated_gates] instantiated clock gates kept"

# Build the netlist
set_thread_count $::env(TOP_THREADS)
synthesize -effort medium -stages $out_dir/stages
write_hints $out_dir/stages

# Write results
report_results
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist -flat -paths $::env(TOP_NETLIST_OUT)
puts "synth_top: wrote $::env(TOP_NETLIST_OUT)"
