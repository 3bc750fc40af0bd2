# Short row taps

set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster $tap_cell]

# Collect the tap positions by row
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    lassign [$inst getLocation] x y
    dict lappend taps_by_row $y $x
  }
}

# Tap every row piece that has none
# Row pieces between macros can come out of tapcell bare, and a cell there would lie beyond the tap distance.
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {!$found} {
    set tap [odb::dbInst_create $block $tap_master "short_row_tap_$added"]
    $tap setOrient [$row getOrient]
    $tap setLocation [$box xMin] [$box yMin]
    $tap setPlacementStatus FIRM
    incr added
  }
}
puts "short_row_taps: $added row pieces had no tap"
