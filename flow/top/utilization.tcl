# Spine utilization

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
