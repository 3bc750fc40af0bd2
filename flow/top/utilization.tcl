# Spine utilization and unit places

# Sum cell area over the free area of each box
# A cell counts in the box that holds its origin; macros and their overlap are taken off the free area.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set handle [open $report_dir/${stage}_utilization.rpt w]
foreach {name box} $utilization_boxes {
  lassign [lmap v $box {expr {round($v * $dbu)}}] x0 y0 x1 y1
  set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
  set cell_area 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set inst_box [$inst getBBox]
    if {[$master isBlock]} {
      set dx [expr {min($x1, [$inst_box xMax]) - max($x0, [$inst_box xMin])}]
      set dy [expr {min($y1, [$inst_box yMax]) - max($y0, [$inst_box yMin])}]
      if {$dx > 0 && $dy > 0} {
        set area [expr {$area - double($dx) * $dy}]
      }
      continue
    }
    lassign [$inst getLocation] x y
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
      incr cells
    }
  }
  set line [format "%-10s %8d cells %10.1f um2 in %10.1f um2 free, utilization %5.1f%%" $name $cells \
    [expr {$cell_area / $dbu / $dbu}] [expr {$area / $dbu / $dbu}] [expr {100.0 * $cell_area / $area}]]
  puts $handle $line
  puts "utilization: $line"
}
close $handle

# Locate each unit by the cells that carry its name
set handle [open $report_dir/${stage}_units.rpt w]
foreach unit $report_units {
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  set box {}
  foreach inst [$block getInsts] {
    if {![string match "$unit.*" [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    if {$box eq {}} {
      set box [list $x $y $x $y]
    }
    lassign $box x0 y0 x1 y1
    set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
    incr count
  }
  if {$count == 0} {
    puts "utilization: unit $unit has no cells"
    continue
  }
  set line [format "%-16s %7d cells, centre (%.1f, %.1f) um, spread x %.1f to %.1f, y %.1f to %.1f um" $unit $count \
    [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}] \
    {*}[lmap v [list [lindex $box 0] [lindex $box 2] [lindex $box 1] [lindex $box 3]] {expr {$v / double($dbu)}}]]
  puts $handle $line
  puts "utilization: $line"
}
close $handle
