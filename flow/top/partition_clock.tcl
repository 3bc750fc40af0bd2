# Partition clock arrival

# Report each partition's clock pin arrival against the top's registers
# The partition's own registers come about its insertion delay after the pin, so a pin that leads the top's
# registers by that much lines the two levels up.
proc report_partition_clocks {stage} {
  global report_dir
  set handle [open $report_dir/${stage}_partitions.rpt w]
  foreach clock {clk ring_clk} {
    dict for {corner pins} [::clock_arrival::sinks $clock] {
      set mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
      foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == port_pair" *] -filter "name == $clock"] {
        with_output_to_variable text [list report_arrival -scene $corner -digits 1 $pin]
        if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
          continue
        }
        set line [format "%s: %s at %s: %s %.1f ps, %.1f ps ahead of the top's registers (mean %.1f ps)" \
          $stage $clock $corner [get_full_name $pin] [expr {($early + $late) / 2}] \
          [expr {$mean - ($early + $late) / 2}] $mean]
        puts $line
        puts $handle $line
      }
    }
  }
  close $handle
}

# Mean arrival of a clock pin's rising edge in one scene
proc clock_pin_arrival {scene pin} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 1 $pin]
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at [get_full_name $pin] in $scene"
  }
  return [expr {($early + $late) / 2}]
}

# Arrival at the driver of a clock net, zero at a port
proc clock_net_arrival {scene net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      return [clock_pin_arrival $scene [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
    }
  }
  return 0.0
}

# List the nets of a clock tree, from its port through the tree's buffers
proc clock_tree_nets {port} {
  set block [ord::get_db_block]
  set nets [list [$block findNet $port]]
  set tree {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend tree $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $tree
}

# Feed a partition's clock pin a set time after another of its clock pins
# The partition's shift constraints time its clk and ring_clk from pins that switch together, and its paths between
# the two keep about 45 ps (ring_clk to clk) and 110 ps (clk to ring_clk) of hold at the fast corner. The pin gets a
# buffer of its own beside a tree net's driver, and of the tree nets whose arrival suits, the one that lands the pin
# nearest the offset at the fast corner feeds it.
proc align_partition_clock {partition clock reference offset buffer_cell} {
  set block [ord::get_db_block]
  set pin [[$block findInst $partition] findITerm $clock]
  set target_slow [clock_pin_arrival slow [get_pins $partition/$reference]]
  set target_fast [clock_pin_arrival fast [get_pins $partition/$reference]]

  # Put a buffer on the pin
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set y [expr {[$box yMin] / 1000.0 - 1.0}]
  insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $partition/$clock] -location [list $x $y] \
    -buffer_name ${partition}_${clock}_feed -net_name ${partition}_${clock}_feed
  set feed ""
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set feed [$iterm getInst]
    }
  }
  set input [$feed findITerm A]

  # Try each tree net whose driver comes up to 150 ps before the reference pin at the slow corner
  set best ""
  set best_miss 0
  foreach net [clock_tree_nets $clock] {
    if {[string match "*_feed*" [$net getName]]} {
      continue
    }
    set lead [expr {$target_slow - [clock_net_arrival slow $net]}]
    if {$lead < -40 || $lead > 150} {
      continue
    }
    set driver_x [expr {int($x * 1000)}]
    set driver_y [expr {int($y * 1000)}]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] driver_x driver_y
      }
    }
    $feed setLocation $driver_x $driver_y
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set slow [expr {[clock_pin_arrival slow [get_pins $partition/$clock]] - $target_slow}]
    set fast [expr {[clock_pin_arrival fast [get_pins $partition/$clock]] - $target_fast}]
    set miss [expr {abs($fast - $offset)}]
    puts [format "cts: %s/%s from %s: %+.1f ps slow, %+.1f ps fast against %s" $partition $clock [$net getName] \
      $slow $fast $reference]
    if {$best eq "" || $miss < $best_miss} {
      set best [list $net $driver_x $driver_y]
      set best_miss $miss
    }
  }
  if {$best eq ""} {
    error "no $clock tree net comes 40 ps after to 150 ps before $partition/$reference"
  }
  lassign $best net driver_x driver_y
  $feed setLocation $driver_x $driver_y
  $input disconnect
  $input connect $net
  estimate_parasitics -placement
  puts [format "cts: %s/%s fed from %s by %s, %.1f ps from the aim of %+.1f ps against %s at the fast corner" \
    $partition $clock [$net getName] [$feed getName] $best_miss $offset $reference]
}

# Report each partition's ring_clk pin against its clk pin
proc report_partition_offsets {stage} {
  global report_dir
  set handle [open $report_dir/${stage}_partitions.rpt a]
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == port_pair" *] -filter "name == ring_clk"] {
    set partition [get_full_name [get_cells -of_objects $pin]]
    foreach scene {slow fast shift_slow shift_fast} {
      set line [format "%s: %s ring_clk at %s: %+.1f ps against its clk pin" $stage $partition $scene \
        [expr {[clock_pin_arrival $scene $pin] - [clock_pin_arrival $scene [get_pins $partition/clk]]}]]
      puts $line
      puts $handle $line
    }
  }
  close $handle
}

# Delay a partition's clock pin on the global routes until it comes no earlier than a floor against another pin
# The feed chosen at the tree stage moved by up to 57 ps against its reference once routed (release-03), while the
# global routes came within 5 ps of the extracted wires. Each buffer goes in front of the pin's feed buffer, and the
# changed nets are routed again before the next reading.
proc delay_partition_clock {partition clock reference floor buffer_cell limit} {
  set block [ord::get_db_block]
  set pin [get_pins $partition/$clock]
  set added 0
  while {1} {
    estimate_parasitics -global_routing
    set offset [expr {[clock_pin_arrival fast $pin] - [clock_pin_arrival fast [get_pins $partition/$reference]]}]
    puts [format "groute: %s/%s %+.1f ps against %s at the fast corner, %d delay buffers" $partition $clock \
      $offset $reference $added]
    if {$offset >= $floor} {
      break
    }
    if {$added == $limit} {
      error [format "%s/%s stays %.1f ps below its floor of %+.1f ps after %d buffers" $partition $clock \
        [expr {$floor - $offset}] $floor $added]
    }

    # Put one more buffer in front of the feed
    foreach iterm [[[[$block findInst $partition] findITerm $clock] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set feed [$iterm getInst]
      }
    }
    lassign [$feed getLocation] x y
    incr added
    global_route -start_incremental
    insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins [$feed getName]/A] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name ${partition}_${clock}_delay$added -net_name ${partition}_${clock}_delay$added
    detailed_placement
    global_connect
    global_route -end_incremental
  }
}
