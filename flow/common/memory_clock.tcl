# Memory clock pins on the register tree

# Read a pin's clock arrival at a corner, midway between early and late
proc clock_arrival_at {pin corner clock} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set head "([get_name [lindex [get_clocks $clock] 0]] ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    error "memory_clock: no $clock arrival at [get_full_name $pin] in '$text'"
  }
  return [expr {($early + $late) / 2.0}]
}

# List the nets below a clock net through buffers, with their depth
proc buffered_nets {root} {
  set found [list $root 0]
  set queue [list $root 0]
  while {[llength $queue]} {
    set queue [lassign $queue net depth]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set next [[$inst findITerm Y] getNet]
        lappend found $next [expr {$depth + 1}]
        lappend queue $next [expr {$depth + 1}]
      }
    }
  }
  return $found
}

# List register clock pins below a clock net, through buffers and clock gates
proc register_clock_pins {root limit} {
  set pins {}
  set queue [list $root]
  while {[llength $queue] && [llength $pins] < $limit} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin_name [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master] && $pin_name eq "CLK"} {
        lappend queue [[$inst findITerm GCLK] getNet]
      } elseif {$pin_name eq "CLK" && ![[$inst getMaster] isBlock]} {
        lappend pins "[$inst getName]/CLK"
      }
    }
  }
  return $pins
}

# Find the driver of a net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Hang each memory where its clock comes a little ahead of its registers'
# Hung on a leaf, a bank was clocked up to 75 ps after the registers that drive its inputs, and each of them then
# took four or five delay cells to meet the bank's 50 ps of hold. Each memory keeps a buffer of its own at its pin.
# The net is chosen so that the buffer's output, estimated at memory_clock_delay after the net, comes
# memory_clock_lead before the mean arrival of the registers below the memory's own root, at the fast corner.
proc hang_memories {memory_pins corner clock} {
  global memory_clock_buffer memory_clock_delay memory_clock_lead memory_clock_distance_weight
  foreach {pin root} $memory_pins {
    set name [[$pin getInst] getName]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]

    # Measure the registers below the root
    set registers [register_clock_pins $root 400]
    set target ""
    if {[llength $registers]} {
      set total 0.0
      foreach register $registers {
        set total [expr {$total + [clock_arrival_at [get_pins $register] $corner $clock]}]
      }
      set target [expr {$total / [llength $registers] - $memory_clock_lead}]
    }

    # Score every buffered net below the root
    set best ""
    set best_score 0
    set best_arrival 0
    foreach {net depth} [buffered_nets $root] {
      set driver [net_driver $net]
      if {$driver eq ""} {
        continue
      }
      lassign [[$driver getInst] getLocation] dx dy
      set distance [expr {(abs($dx - $x) + abs($dy - $y)) / 1000.0}]
      set arrival [clock_arrival_at [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] $corner $clock]
      if {$target eq ""} {
        set score $distance
      } else {
        set score [expr {abs($arrival + $memory_clock_delay - $target) + $memory_clock_distance_weight * $distance}]
      }
      if {$best eq "" || $score < $best_score} {
        set best $net
        set best_score $score
        set best_arrival $arrival
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      set best $root
      set best_distance 0
    }

    # Connect it behind a buffer of its own
    $pin connect $best
    insert_buffer -buffer_cell $memory_clock_buffer -load_pins [get_pins -of_objects [get_cells $name] -filter "name == clk"] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name memory_clock -net_name memory_clock
    if {$target eq ""} {
      puts [format "cts: %s clk on %s, %.1f um away, no register below its root" $name [$best getName] $best_distance]
    } else {
      puts [format "cts: %s clk on %s (%.1f ps at %s), %.1f um away, aiming at %.1f ps" $name [$best getName] \
        $best_arrival $corner $best_distance [expr {$target - $memory_clock_delay}]]
    }
  }
}
