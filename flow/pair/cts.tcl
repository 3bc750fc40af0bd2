# Port pair clock tree

source flow/pair/settings.tcl
source flow/pair/route_settings.tcl
source $::env(PAIR_HOOKS)
read_db $build_dir/place.odb
source flow/common/corners.tcl
set_mode func
read_sdc $sdc_file
set_max_fanout $max_fanout [current_design]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Buffer the ports
# A strong buffer at each output drives the channel and the top's wire, which the 5 fF of the SDC leaves out.
puts "cts: buffering ports"
buffer_ports -outputs -buffer_cell $output_buffer
buffer_ports -inputs -buffer_cell $input_buffer
global_connect

# Keep the output buffers at their size
# Repair would size them down again, since the SDC's load is small.
set kept 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [[$inst getMaster] getName] eq $output_buffer} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
}
puts "cts: kept $kept output buffers at $output_buffer"

# Estimate clock wires on M5
# The platform's estimate is 51 ohm/um, M5 has about a third of that.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Take the memories off the clock
# The tree builder would give the banks and tables a tree of their own, ahead of the registers.
set memory_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend memory_pins $pin [$pin getNet]
    $pin disconnect
  }
}
puts "cts: took [expr {[llength $memory_pins] / 2}] memory clock pins off the tree"

# Build the trees
puts "cts: building the clock trees"
source flow/common/leaf_gates.tcl
set leaf_gates [small_clock_gates $leaf_gate_registers $leaf_gate_span]
puts "cts: [llength $leaf_gates] clock gates drive their registers without a tree"
clock_tree_leaf_gates $leaf_gates
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_buffer $clock_sink_buffer \
  {*}$clock_tree_options
set_propagated_clock [all_clocks]

# Hang each memory on its register tree
source flow/common/memory_clock.tcl
estimate_parasitics -placement
hang_memories $memory_pins fast clk

# Stitch the scan chains again by clock leaf
source flow/common/scan_reorder.tcl

# Time ports from the mean clock arrival
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_max_fanout $max_fanout [current_design]
source flow/pair/shift_mode.tcl
estimate_parasitics -placement

# Bring the ring tree near the core's insertion, then time the ring ports from its new arrival
source flow/common/ring_clock_delay.tcl
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_mode shift
read_sdc $shift_sdc_file
set_propagated_clock [all_clocks]
set_mode func
estimate_parasitics -placement

# Report the tree before repair
set stage cts_tree
source flow/common/clock_report.tcl

# Repair setup
puts "cts: repairing setup"
repair_timing -setup -setup_margin $setup_margin

# Repair hold
# The memory margin sits on the clock pins, over the SDC's 10 ps.
set memories [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
set memory_clock_pins [get_pins -of_objects $memories -filter "name == clk"]
unset_dont_use $hold_cells
set_clock_uncertainty -hold [expr {10 + $memory_hold_margin}] $memory_clock_pins
puts "cts: repairing hold"
repair_timing -hold -hold_margin $hold_margin

# Repair the slew of hold buffers on long nets
# Hold buffers on the tables' shared write data drive both tables, 60 um apart. Each round of repair moves a few
# ends back over the line, so slew and hold take turns.
foreach round {1 2 3} {
  repair_design
  repair_timing -hold -hold_margin $hold_margin
}
unset_clock_uncertainty -hold $memory_clock_pins
set_dont_use $hold_cells

# Report hold into the memories
set memory_inputs [get_pins -of_objects $memories -filter "direction == input && name != clk"]
report_checks -path_delay min -corner $hold_corner -to $memory_inputs -digits 1 > $report_dir/cts_memory_hold.rpt

# Legalize
detailed_placement
check_placement
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Report and save
estimate_parasitics -placement
set stage cts
source flow/common/clock_report.tcl
source flow/common/timing_report.tcl
report_shift_hold $stage
write_db $build_dir/cts.odb
write_def $build_dir/cts.def
puts "cts: wrote $build_dir/cts.odb"
