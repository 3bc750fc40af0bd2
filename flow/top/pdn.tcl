# Top power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rails and straps over the spine, mesh over the whole die
define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 {*}$m5_strap
add_pdn_stripe -grid core -layer M6 {*}$m6_strap
add_pdn_stripe -grid core -layer M7 {*}$m7_strap
add_pdn_stripe -grid core -layer M8 {*}$m8_strap -extend_to_boundary
add_pdn_stripe -grid core -layer M9 {*}$m9_strap -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# Partition grid
# The partitions bring their supply on M6 straps, so M7 straps cross them and join the M8 mesh above.
define_pdn_grid -name partitions -macro -cells port_pair -halo "$partition_grid_halo $partition_grid_halo"
set partition [[ord::get_db] findMaster port_pair]
set partition_middle [expr {[$partition getWidth] / 2.0 / [[ord::get_db_tech] getDbUnitsPerMicron]}]
set strap_width [dict get $partition_m7_strap -width]
set pair_pitch [expr {$strap_width + [dict get $partition_m7_strap -spacing]}]

# Center the middle pair on the partition's middle, with its pattern and one pair each side
set middle_offset [expr {$partition_middle - $pair_pitch / 2.0}]
set pattern_offset [expr {fmod($middle_offset, [dict get $partition_m7_strap -pitch])}]
add_pdn_stripe -grid partitions -layer M7 {*}$partition_m7_strap -offset $pattern_offset
foreach side {-1 1} {
  add_pdn_stripe -grid partitions -layer M7 {*}$partition_m7_strap -number_of_straps 1 \
    -offset [expr {$middle_offset + $side * $partition_m7_bundle_pitch}]
}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid partitions -layers {M7 M8}

# Bank grid
# The banks bring their supply on M4 rails, so M5 straps cross them and join the M6 straps above.
define_pdn_grid -name banks -macro -cells fakeram_256x128 -halo "$macro_grid_halo $macro_grid_halo"
add_pdn_stripe -grid banks -layer M5 {*}$bank_m5_strap
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

pdngen
