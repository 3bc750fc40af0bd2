# Partition synthesis

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set out_dir $::env(SYNTH_DIR)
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
read_liberty $lib_dir/fakeram7_64x28.lib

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
# Up to 48 registers on one enable share a gate. Without -max_bits gatesyn splits each enable's registers into gates
# of at most 7, which ICGx1 drives alone, but every gate's clock pin then toggles each cycle (runs/clock-power-01).
# SYNTH_GATE_MIN_BITS and SYNTH_GATE_MAX_BITS set other bounds, for trials only.
set gate_max_bits 48
if {[info exists ::env(SYNTH_GATE_MAX_BITS)]} {
  set gate_max_bits $::env(SYNTH_GATE_MAX_BITS)
}
set gating_options [list -max_bits $gate_max_bits]
if {[info exists ::env(SYNTH_GATE_MIN_BITS)]} {
  lappend gating_options -min_bits $::env(SYNTH_GATE_MIN_BITS)
}
set_clock_gating -cells ICGx1_ASAP7_75t_L {*}$gating_options

# Read the design
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Keep the instantiated clock gates
# A coarse gate whose enable folds to a constant would otherwise be dissolved.
set instantiated_gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $instantiated_gates] > 0} {
  set_dont_touch $instantiated_gates
}
puts "synth: [llength $instantiated_gates] instantiated clock gates kept"

# Build the netlist
set_thread_count $::env(SYNTH_THREADS)
synthesize -effort medium -stages $out_dir/stages
write_hints $out_dir/stages

# Write results
report_results
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cell_usage.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist $::env(SYNTH_NETLIST)
puts "synth: wrote $::env(SYNTH_NETLIST)"
