# Power from testbench activity

proc say {text} {
  puts "idle-power: $text"
  flush stdout
}

proc fail {text} {
  say "FAIL: $text"
  exit 1
}

set top $::env(POWER_TOP)
set netlists $::env(POWER_NETLISTS)
set top_spef $::env(POWER_SPEF)
set instances $::env(POWER_INSTANCES)
set instance_spef $::env(POWER_INSTANCE_SPEF)
set sdc $::env(POWER_SDC)
set scope $::env(POWER_SCOPE)
set report_dir $::env(POWER_REPORTS)
set activities $::env(POWER_ACTIVITIES)
set annotated $::env(POWER_ANNOTATED)
file mkdir $report_dir

# Refuse a run with a missing input
set inputs [concat $netlists [list $top_spef $instance_spef $sdc]]
foreach {run activity} $activities {
  lappend inputs $activity
}
foreach input $inputs {
  if {$input eq "" || ![file isfile $input]} {
    fail "missing file '$input'"
  }
}
set start [clock seconds]

# Read the typical corner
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
say "read the typical Liberty"

# Link both levels and read their parasitics
foreach netlist $netlists {
  read_verilog $netlist
}
if {![link_design $top]} {
  fail "$top does not link"
}
read_spef $top_spef
foreach instance $instances {
  if {[get_cells -quiet $instance] eq ""} {
    fail "no instance $instance in $top"
  }
  read_spef -path $instance $instance_spef
}
say "linked $top with [llength $instances] partition instances and their parasitics"

# Take the port drives and loads from the SDC, then drop its clocks
# Power gives every pin of a clock network its clock's full rate and ignores the annotation there, so with the
# clocks kept no clock gate would show.
read_sdc $sdc
delete_clock [all_clocks]

# Split the macros from the standard cells
set macros [get_cells -hierarchical -quiet -filter "ref_name =~ fakeram*"]
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
say "[llength $macros] macros, [llength $gates] clock gates"

# Report each run's power from its own activity
foreach {run activity} $activities {
  read_saif -scope $scope $activity
  report_activity_annotation -report_unannotated > $report_dir/${run}_annotation.rpt

  # Stop before the long reports when the activity missed the netlist, such as a file of another scope
  set counts [dict create]
  set handle [open $report_dir/${run}_annotation.rpt]
  set text [read $handle]
  close $handle
  set summary [lindex [split [string map [list "Unannotated pins:" \x01] $text] \x01] 0]
  foreach line [split $summary "\n"] {
    if {[regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> source count]} {
      dict set counts $source $count
    }
  }
  if {[dict size $counts] == 0} {
    fail "$run: no annotation counts in $report_dir/${run}_annotation.rpt"
  }
  if {![dict exists $counts saif]} {
    dict set counts saif 0
  }
  set pins [expr {[tcl::mathop::+ {*}[dict values $counts]]}]
  if {$pins == 0 || [dict get $counts saif] < $annotated * $pins} {
    fail "$run: $activity annotates [dict get $counts saif] of $pins pins under $scope"
  }
  say "$run: [dict get $counts saif] of $pins pins annotated"

  report_power -digits 6 > $report_dir/${run}_power.rpt
  report_power -digits 6 -format json > $report_dir/${run}_power.json
  report_power -digits 6 -instances $macros > $report_dir/${run}_macros.rpt

  # Count the clock gates that pass any clock edge
  set passing 0
  foreach gate $gates {
    if {[lindex [get_property [get_pins [get_full_name $gate]/GCLK] activity] 0] > 0} {
      incr passing
    }
  }
  say "$run: $passing of [llength $gates] clock gates pass the clock"

  # Write each cell's power, which the breakdown and the drop analysis read
  set table [open $report_dir/${run}_instances.tsv w]
  puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  foreach instance [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $instance]]
    set cell [get_property $instance ref_name]
    puts $table [join [list $name $cell {*}[sta::instance_power $instance [sta::cmd_scene]]] \t]
  }
  close $table
  say "$run: reports written to $report_dir"
}

say "done in [expr {[clock seconds] - $start}] s"
