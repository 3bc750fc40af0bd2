# Top feed points

# Collect the M9 straps of each rail
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set sources {}
foreach net_name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} {
        continue
      }
      lappend straps [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
    }
  }
  set straps [lsort -real -unique $straps]
  if {[llength $straps] == 0} {
    error "bumps: $net_name has no M9 strap"
  }

  # Take the straps that keep the pads within one bump pitch
  set every 1
  if {[llength $straps] > 1} {
    set every [expr {max(1, int(($bump_pitch + 1e-3) / ([lindex $straps 1] - [lindex $straps 0])))}]
  }

  # Keep every pad on the die, and centre the columns
  set inside {}
  foreach x $straps {
    if {$x >= $bump_pad / 2.0 && $x <= $die_width - $bump_pad / 2.0} {
      lappend inside $x
    }
  }
  set columns {}
  set best {}
  for {set start 0} {$start < min($every, [llength $inside])} {incr start} {
    set candidate {}
    for {set i $start} {$i < [llength $inside]} {incr i $every} {
      lappend candidate [lindex $inside $i]
    }
    set offset [expr {abs([lindex $candidate 0] - ($die_width - [lindex $candidate end]))}]
    set score [list [llength $candidate] [expr {-$offset}]]
    if {$best eq "" || [lindex $score 0] > [lindex $best 0]
        || ([lindex $score 0] == [lindex $best 0] && [lindex $score 1] > [lindex $best 1])} {
      set best $score
      set columns $candidate
    }
  }
  if {[llength $columns] == 0} {
    error "bumps: no $net_name strap leaves room for a pad on the die"
  }

  # Stagger the rows of the two rails by half a pitch, and centre the rows on the die
  set rows [expr {int(($die_height - $bump_pad) / ($bump_pitch / 2.0)) + 1}]
  set first_y [expr {($die_height - ($rows - 1) * $bump_pitch / 2.0) / 2.0}]
  if {$net_name eq "VSS"} {
    set first_y [expr {$first_y + $bump_pitch / 2.0}]
  }

  # Spread each pad's points along the strap under it
  # A row goes in only where the whole pad lies on the die.
  set last_y [expr {$die_height - $bump_pad / 2.0}]
  set points {}
  foreach x $columns {
    for {set y $first_y} {$y <= $last_y} {set y [expr {$y + $bump_pitch}]} {
      for {set i 0} {$i < $bump_points} {incr i} {
        set offset [expr {($i - ($bump_points - 1) / 2.0) * $bump_pad / ($bump_points - 1)}]
        lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $offset}]]
      }
    }
  }
  dict set sources $net_name $points

  # Write the pads as voltage sources for the drop estimate
  set volts [expr {$net_name eq "VDD" ? $supply_voltage : 0.0}]
  set handle [open $build_dir/bumps_$net_name.vsrc w]
  foreach x $columns {
    for {set y $first_y} {$y <= $last_y} {set y [expr {$y + $bump_pitch}]} {
      puts $handle [format "%.3f, %.3f, %.1f, %.3f" $x $y $bump_pad $volts]
    }
  }
  close $handle
  puts "bumps: $net_name [llength $columns] columns of pads, [llength $points] points"
}

# Write them as sign-off sources
set out [open $build_dir/power_sources.toml w]
puts $out "\[power\]"
foreach net_name {VDD VSS} {
  puts $out "sources.$net_name = \[[join [dict get $sources $net_name] {, }]\]"
}
close $out
puts "bumps: wrote $build_dir/power_sources.toml"
