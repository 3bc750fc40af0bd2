# Top flow settings

# Paths from make
set build_dir $::env(TOP_BUILD)
set netlist $::env(TOP_NETLIST)
set sdc_file $::env(TOP_SDC)
set views_dir $::env(TOP_VIEWS)
set partition_lef $views_dir/port_pair.lef
set report_dir $build_dir/reports
file mkdir $report_dir

# Kit
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list $platform/lef/fakeram_256x128.lef $partition_lef]
set macro_libs [list $lib_dir/fakeram_256x128.lib]
set cell_groups {AO_@_nldm_211120.lib.gz INVBUF_@_nldm_220122.lib.gz OA_@_nldm_211120.lib.gz
                 SIMPLE_@_nldm_211120.lib.gz SEQ_@_nldm_220123.lib}
set thresholds {LVT SLVT}
set corners {slow SS fast FF}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# Floorplan
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set macro_halo 1.08

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7

# Power grid
set rail_width 0.018
set m5_strap {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.0}
set m6_strap {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.0}
set m7_strap {-width 0.544 -spacing 0.32 -pitch 10.8 -offset 4.0}
# Each partition draws about 70 mA through its M6 pins. With the M8 and M9 mesh at 12.5 um the drop at those pins
# reached 2.25% at the workload's power (power-01), so the mesh runs at 6.4 um, the least pitch of these straps, and
# every pad has crossings under it. M7 straps at 5.4 um over the partitions broke the V6 cut spacing.
# Sign-off's drop solver feeds each partition pin shape at its middle, where release-03's nearest strap stood 2.9 um
# away on the 0.288 um M6 shape and the drop reached 2.63%. So three VSS and VDD pairs stand side by side across
# the partitions' middle, and the 10.8 um pattern runs through the middle pair.
set partition_m7_strap {-width 0.544 -spacing 0.32 -pitch 10.8}
set partition_m7_bundle_pitch 1.728
# The core grid's M5 and M6 straps stop short of each partition, so that wires reach its east pins
set partition_grid_halo 1.08
set m8_strap {-width 1.6 -spacing 1.6 -pitch 6.4 -offset 6.0}
set m9_strap {-width 1.6 -spacing 1.6 -pitch 6.4 -offset 6.0}
set macro_grid_halo 0.54
set bank_m5_strap {-width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6}
# The kit's deck wants wider via spacing above M6 than pdngen's default arrays give
set m6_m7_cut_pitch {0.34 0.08}
set m8_m9_cut_pitch 0.114

# Feed points on M9
set bump_pitch 50.0
set bump_pad 16.0
set bump_points 5

# Drop estimate
# The platform gives M8 and M9 no resistance, which stops the drop analysis, so take the extraction rules' values.
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3
set supply_voltage 0.63

# Scan
set scan_chains 8
set scan_port_base 32
set scan_flop_pattern {^DFF(H|L)QNx([0-9])_ASAP7_75t_(\w+)$}
set scan_flop_map {DFFH SDFH DFFL SDFL}
set lockup_cell DLLx1_ASAP7_75t_L
set scan_band 5.4

# Placement
set place_density 0.60
set place_seed 1
set max_fanout 24
set setup_margin 0

# Timing reports
set setup_corner slow
set hold_corner fast
set report_paths 20
