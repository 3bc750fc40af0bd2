# Ring clock delay

# Mean register arrival of a clock at one corner
proc mean_arrival {clock corner} {
  set times [dict values [dict get [::clock_arrival::sinks $clock] $corner]]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Delay the ring tree's root until its registers come near the core's
# In shift the tester drives both clocks in phase, and the ring's registers, clocked over 100 ps ahead of the
# core's, need hold buffers on every held-data path into the core. A chain of buffers at the ring tree's root
# costs a few cells instead. In func the clocks are asynchronous, and the ring's 5 ns budgets leave room.
set ring_port [[ord::get_db_block] findBTerm ring_clk]
set core_mean [mean_arrival clk fast]
set ring_mean [mean_arrival ring_clk fast]
set added 0
while {$core_mean - $ring_mean > $ring_clock_lead && $added < $ring_clock_buffers_max} {
  set loads [get_pins -of_objects [get_nets [[$ring_port getNet] getName]] -filter "direction == input"]
  set box [[lindex [[$ring_port getNet] getITerms] 0] getBBox]
  insert_buffer -buffer_cell $ring_clock_buffer -load_pins $loads \
    -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
    -buffer_name ring_clock_delay -net_name ring_clock_delay
  estimate_parasitics -placement
  set ring_mean [mean_arrival ring_clk fast]
  incr added
}
puts [format "ring_clock_delay: %d buffers at the ring tree's root, ring_clk %.1f ps and clk %.1f ps at fast" \
  $added $ring_mean $core_mean]
