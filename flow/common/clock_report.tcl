# Clock tree report

# Report skew at both corners
report_clock_skew -setup -corner $setup_corner -digits 1 > $report_dir/${stage}_skew.rpt
report_clock_skew -hold -corner $hold_corner -digits 1 >> $report_dir/${stage}_skew.rpt

# Sum up the register arrivals of each clock
# The SDC's helper gives each register's arrival, midway between early and late.
set handle [open $report_dir/${stage}_latency.rpt w]
foreach clock {clk ring_clk} {
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    set times [dict values $pins]
    set least [tcl::mathfunc::min {*}$times]
    set most [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set line [format "%s: %s at %s: %d registers, insertion delay %.1f mean, %.1f to %.1f ps, spread %.1f ps" \
      $stage $clock $corner [llength $times] $mean $least $most [expr {$most - $least}]]
    puts $line
    puts $handle $line
  }
}

# Count the registers that each clock gate drives without a buffer
set block [ord::get_db_block]
set gates 0
set unbuffered 0
set largest 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set sinks 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK clk}} {
      incr sinks
    }
  }
  set largest [expr {max($largest, $sinks)}]
  if {$sinks > 10} {
    incr unbuffered
    puts $handle "over 10 registers without a buffer: [$inst getName] ($sinks)"
  }
}
set line [format "%s: %d clock gates, %d drive over 10 registers directly, at most %d" $stage $gates $unbuffered $largest]
puts $line
puts $handle $line
close $handle
