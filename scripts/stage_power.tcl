# Workload power of a partition's saved stage, by cell kind
# Reads a partition layout (STAGE_DB) with placement parasitics, or a SPEF (STAGE_SPEF), and the workload window's
# activity of one partition instance from make idle-power (STAGE_SAIF, STAGE_SCOPE). Cells that the activity does
# not name, such as a new clock tree's buffers, take the activity of their inputs. On release-06's routed partition
# with its SPEF this gave make idle-power's figures for u_pair0 within 4 uW, but 0.12 mW more other logic, which
# the top's own drivers of the partition's inputs explain in part.

proc fail {text} {
  puts "stage-power: FAIL: $text"
  exit 1
}

foreach name {STAGE_DB STAGE_SDC STAGE_SAIF STAGE_SCOPE} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
foreach file [list $::env(STAGE_DB) $::env(STAGE_SDC) $::env(STAGE_SAIF)] {
  if {![file isfile $file]} {
    fail "missing file $file"
  }
}

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach threshold {LVT SLVT} {
  foreach group {AO_@_nldm_211120.lib.gz INVBUF_@_nldm_220122.lib.gz OA_@_nldm_211120.lib.gz
                 SIMPLE_@_nldm_211120.lib.gz SEQ_@_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[string map [list @ ${threshold}_TT] $group]
  }
}
foreach macro {fakeram_256x128 fakeram7_64x28} {
  read_liberty $lib_dir/$macro.lib
}
read_db $::env(STAGE_DB)
read_sdc $::env(STAGE_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(STAGE_SPEF)]} {
  read_spef $::env(STAGE_SPEF)
} else {
  estimate_parasitics -placement
}
# As idle-power does: the clocks go, so that gated nets keep the activity of the run
delete_clock [all_clocks]
read_saif -scope $::env(STAGE_SCOPE) $::env(STAGE_SAIF)

set kinds [dict create registers {} clock_buffers {} clock_gates {} hold_buffers {} other_logic {}]
foreach inst [[ord::get_db_block] getInsts] {
  set cell [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match fakeram* $cell] || [[$inst getMaster] isFiller] || [string match TAPCELL* $cell]} {
    continue
  }
  if {[string match ICG* $cell]} {
    dict lappend kinds clock_gates $name
  } elseif {[regexp {^(SDF|DFF)} $cell]} {
    dict lappend kinds registers $name
  } elseif {[string match HB* $cell]} {
    dict lappend kinds hold_buffers $name
  } elseif {[regexp {clkbuf|clkload|memory_clock|_feed} $name]} {
    dict lappend kinds clock_buffers $name
  } else {
    dict lappend kinds other_logic $name
  }
}
set sum 0.0
dict for {kind names} $kinds {
  set total 0.0
  if {[llength $names] > 0} {
    with_output_to_variable text { report_power -instances [get_cells $names] -digits 9 }
    foreach line [split $text "\n"] {
      if {[llength $line] == 5 && [string is double -strict [lindex $line 3]]} {
        set total [expr {$total + [lindex $line 3]}]
      }
    }
  }
  set sum [expr {$sum + $total}]
  puts [format "stage-power: %-14s %6d cells %8.3f mW" $kind [llength $names] [expr {$total * 1e3}]]
}
puts [format "stage-power: %-14s %6s       %8.3f mW" cells "" [expr {$sum * 1e3}]]
