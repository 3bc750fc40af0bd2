# Router options for the partition stages

# Bound the clock tree's skew
# laypnr's tree builder spends skew on timing unless -max_skew bounds it.
# The clock tree stages set clock_max_skew; the global stages source this file for the repair options alone.
if {[info exists clock_max_skew]} {
  set clock_tree_options [list -max_skew $clock_max_skew]
}

# Clock gates without a tree behind them
# laypnr's tree builder puts a tree behind every clock gate unless set_cts_config -leaf_gates names it as a leaf;
# the clock tree stages name the gates that drive a few registers (flow/common/leaf_gates.tcl).
proc clock_tree_leaf_gates {names} {
  if {[llength $names] > 0} {
    set_cts_config -leaf_gates $names
  }
}

# Seed the global placer
# laypnr's global_placement takes the seed as -random_seed; place_seed is in each level's settings.
set global_placement_options [list -random_seed $place_seed]

# Repair the nets of case-held ports too
# Both modes hold scan_en by case analysis; laypnr's repair_design leaves such nets unbuffered unless -case_ports
# names them. The global stages of both levels and the top's tree and route stages repair with these options.
set repair_design_options [list -case_ports]
