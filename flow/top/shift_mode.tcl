# Top scan shift mode

# Add the shift mode at each corner
# The partitions' timing view of each corner joins the kit's libraries, as in the functional mode.
puts "shift: adding the shift mode"
set_mode shift
dict for {corner code} $corners {
  set files {}
  foreach threshold $thresholds {
    foreach group $cell_groups {
      lappend files $lib_dir/asap7sc7p5t_[string map [list @ ${threshold}_$code] $group]
    }
  }
  define_scene shift_$corner -mode shift -liberty [concat $files $macro_libs [list $views_dir/port_pair_$corner.lib]]
}
read_sdc $shift_sdc_file
set_propagated_clock [all_clocks]
set_mode func

# Report shift hold at both corners
proc report_shift_hold {stage} {
  puts [format "%s: shift hold WNS %.1f ps (slow), %.1f ps (fast)" $stage \
    [worst_slack -min -corner shift_slow] [worst_slack -min -corner shift_fast]]
}
