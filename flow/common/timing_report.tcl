# Stage timing report

# Setup at the slow corner, hold at the fast one
set setup_wns [worst_slack -max -corner $setup_corner]
set setup_tns [total_negative_slack -max -corner $setup_corner]
set hold_wns [worst_slack -min -corner $hold_corner]
report_checks -path_delay max -corner $setup_corner -group_path_count $report_paths -fields {slew cap fanout} \
  -digits 1 > $report_dir/${stage}_setup.rpt
report_checks -path_delay min -corner $hold_corner -group_path_count $report_paths -digits 1 \
  > $report_dir/${stage}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_electrical.rpt
check_setup -verbose > $report_dir/${stage}_check_setup.rpt

# Area and cells
set block [ord::get_db_block]
set cell_area 0.0
set cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1.0e6}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1.0e6}]
report_design_area

# Summary line and metrics
set slvt_share [expr {100.0 * $slvt_cells / $cells}]
set summary [format "%s: setup WNS %.1f ps, TNS %.1f ps (%s), hold WNS %.1f ps (%s), %d cells (%.1f%% SLVT), cell area %.1f um2, core %.1f um2" \
  $stage $setup_wns $setup_tns $setup_corner $hold_wns $hold_corner $cells $slvt_share $cell_area $core_area]
puts $summary
set handle [open $report_dir/${stage}_metrics.json w]
puts $handle [format "{\"stage\": \"%s\", \"setup_wns_ps\": %.1f, \"setup_tns_ps\": %.1f, \"hold_wns_ps\": %.1f, \"cells\": %d, \"slvt_pct\": %.1f, \"cell_area_um2\": %.1f, \"core_area_um2\": %.1f}" \
  $stage $setup_wns $setup_tns $hold_wns $cells $slvt_share $cell_area $core_area]
close $handle
