# Scan shift mode

# Add the shift mode at each corner
# Shift times clk and ring_clk together, with no false path between them, so its hold ends are the functional
# crossings and the chains' passes between the two trees. Repair then sees both modes.
puts "shift: adding the shift mode"
set_mode shift
dict for {corner code} $corners {
  set files {}
  foreach threshold $thresholds {
    foreach group $cell_groups {
      lappend files $lib_dir/asap7sc7p5t_[string map [list @ ${threshold}_$code] $group]
    }
  }
  define_scene shift_$corner -mode shift -liberty [concat $files $macro_libs]
}
read_sdc $shift_sdc_file
set_propagated_clock [all_clocks]

# Keep hold in hand on the paths from clk into ring_clk registers
# The top cannot feed the ring_clk pin of the partition farthest from its ring_clk port much before 35 to 55 ps
# after its clk pin, and the derates on the top's two trees take about 19 ps more, while the shift SDC that sign-off
# reads times both pins together.
set_clock_uncertainty -hold -from [get_clocks clk] -to [get_clocks ring_clk] $ring_hold_uncertainty
set_mode func

# Report shift hold at both corners
proc report_shift_hold {stage} {
  puts [format "%s: shift hold WNS %.1f ps (slow), %.1f ps (fast)" $stage \
    [worst_slack -min -corner shift_slow] [worst_slack -min -corner shift_fast]]
}
