# Clock figures across levels

proc say {text} {
  puts "levels: $text"
  flush stdout
}

proc fail {text} {
  say "FAIL: $text"
  exit 1
}

# An unclocked pin reads as an infinite arrival
proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e30}]
}

proc env_or {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set top $::env(LEVELS_TOP)
set mode $::env(LEVELS_MODE)
set corner $::env(LEVELS_CORNER)
set sdc $::env(LEVELS_SDC)
set netlists $::env(LEVELS_NETLISTS)
set top_spef $::env(LEVELS_SPEF)
set instances [env_or LEVELS_INSTANCES ""]
set instance_spef [env_or LEVELS_INSTANCE_SPEF ""]
set report_dir $::env(LEVELS_REPORTS)
set name ${mode}_$corner
file mkdir $report_dir

# Refuse a run with a missing input
set inputs [concat $netlists [list $sdc $top_spef]]
if {[llength $instances]} {
  lappend inputs $instance_spef
}
foreach input $inputs {
  if {$input eq "" || ![file isfile $input]} {
    fail "$name: missing file '$input'"
  }
}
switch -- $corner {
  slow { set code SS }
  fast { set code FF }
  default { fail "$name: corner must be slow or fast, not $corner" }
}
set start [clock seconds]

# Read the kit at the corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach threshold {LVT SLVT} {
  foreach group {AO_@_nldm_211120.lib.gz INVBUF_@_nldm_220122.lib.gz OA_@_nldm_211120.lib.gz
                 SIMPLE_@_nldm_211120.lib.gz SEQ_@_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[string map [list @ ${threshold}_$code] $group]
  }
}
foreach macro {fakeram_256x128 fakeram7_64x28} {
  read_liberty $lib_dir/$macro.lib
}

# Link the levels and read their parasitics
foreach netlist $netlists {
  read_verilog $netlist
}
if {![link_design $top]} {
  fail "$name: $top does not link"
}
foreach instance $instances {
  if {[get_cells -quiet $instance] eq ""} {
    fail "$name: no instance $instance in $top"
  }
}
read_spef $top_spef
foreach instance $instances {
  read_spef -path $instance $instance_spef
}
say "$name: linked $top with [llength $instances] partition instances and read their parasitics"

# Note every clock-path slew limit that the SDC sets
# The SDC may build its arguments in variables, so the command itself records them as it runs.
set clock_slew_limits {}
rename set_max_transition levels_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    lappend ::clock_slew_limits [lindex [lsearch -all -inline -not -glob $args -*] 0]
  }
  uplevel 1 [list levels_set_max_transition {*}$args]
}

# Read the mode's constraints on the built clock trees
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
say "$name: read $sdc"

# Free scan_en for the clock figures
# OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, which leaves the registers
# behind every gate without an arrival in shift. The tree's delays do not depend on the enable.
if {[get_ports -quiet scan_en] ne ""} {
  unset_case_analysis [get_ports scan_en]
}

# Check that every net with a load is annotated
report_parasitic_annotation -report_unannotated > $report_dir/${name}_annotation.rpt
set annotation [read [set handle [open $report_dir/${name}_annotation.rpt]]]
close $handle
set counts {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    dict set counts unannotated $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    dict set counts partial $count
  }
}
if {![dict exists $counts unannotated] || ![dict exists $counts partial]} {
  fail "$name: no driver counts in $report_dir/${name}_annotation.rpt"
}
set listed 0
set loaded {}
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> driver]} {
    continue
  }
  incr listed
  set pin [get_pins -quiet $driver]
  if {$pin eq ""} {
    set pin [get_ports -quiet $driver]
  }
  if {$pin eq ""} {
    fail "$name: annotation report names '$driver', which is no pin or port"
  }
  set others 0
  foreach net [get_nets -quiet -of_objects $pin] {
    if {$net eq "NULL"} {
      continue
    }
    foreach other [get_pins -quiet -of_objects $net] {
      if {[get_full_name $other] ne $driver} {
        incr others
      }
    }
    incr others [llength [get_ports -quiet -of_objects $net]]
  }
  if {$others} {
    lappend loaded $driver
  }
}
if {$listed != [dict get $counts unannotated] + [dict get $counts partial]} {
  fail "$name: read $listed drivers in the annotation report, which counts [expr {[dict get $counts unannotated] + [dict get $counts partial]}]"
}
say "$name: annotation: $listed drivers without parasitics, [llength $loaded] of them with loads"
if {[llength $loaded]} {
  foreach driver [lrange $loaded 0 9] {
    say "$name: no parasitics on the net of $driver"
  }
  fail "$name: [llength $loaded] nets with loads lack parasitics"
}

# Group the registers of each clock by level
# Macros and clock gates are left out, as in the flow's latency report. Each register counts at the middle of its
# early and late arrival of the active edge.
set handle [open $report_dir/${name}_registers.rpt w]
foreach clock_name {clk ring_clk} {
  set clock [get_clocks -quiet $clock_name]
  if {$clock eq ""} {
    fail "$name: no clock $clock_name"
  }
  set fall_time [sta::time_sta_ui [lindex [$clock waveform] 1]]
  set times {}
  set missing 0
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[string match fakeram* [get_property $cell ref_name]] || [string match ICG* [get_property $cell ref_name]]} {
        continue
      }
      set early [get_property $pin arrival_min_$edge]
      set late [get_property $pin arrival_max_$edge]
      if {![finite $early] || ![finite $late]} {
        incr missing
        puts $handle "[get_full_name $pin] $edge none"
        continue
      }
      set time [expr {($early + $late) / 2.0 - ($edge eq "fall" ? $fall_time : 0.0)}]
      set full [get_full_name $pin]
      set scope top
      foreach instance $instances {
        if {[string match $instance/* $full]} {
          set scope $instance
        }
      }
      dict lappend times $scope $time
      dict lappend times all $time
      puts $handle [format "%s %s %.1f" $full $edge $time]
    }
  }
  if {![dict exists $times all]} {
    fail "$name: $clock_name reaches no register"
  }
  foreach scope [concat all top $instances] {
    if {![dict exists $times $scope]} {
      say "$name: clock $clock_name scope $scope registers 0"
      continue
    }
    set values [dict get $times $scope]
    set least [tcl::mathfunc::min {*}$values]
    set most [tcl::mathfunc::max {*}$values]
    say [format "%s: clock %s scope %s registers %d insertion mean %.1f least %.1f greatest %.1f skew %.1f" $name \
      $clock_name $scope [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $least $most \
      [expr {$most - $least}]]
  }
  say "$name: clock $clock_name registers without arrival $missing"
}
close $handle

# Measure the slew at every clock tree pin
# A pin is held to the tightest clock-path limit of the mode, since the pins are not sorted by clock here.
set limit ""
foreach value $clock_slew_limits {
  if {![string is double -strict $value]} {
    fail "$name: clock-path slew limit '$value' is no number"
  }
  set limit [expr {$limit eq "" ? $value : min($limit, $value)}]
}
set worst 0.0
set worst_pin ""
set pins 0
set over {}
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin] || [get_property $pin is_hierarchical]} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {![finite $slew]} {
    fail "$name: no slew at clock tree pin [get_full_name $pin]"
  }
  incr pins
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$limit ne "" && $slew > $limit} {
    lappend over [format "%s %.1f" [get_full_name $pin] $slew]
  }
}
set handle [open $report_dir/${name}_clock_slew.rpt w]
puts $handle [join $over "\n"]
close $handle
say [format "%s: slew pins %d worst %.1f at %s limit %s over %d" $name $pins $worst $worst_pin \
  [expr {$limit eq "" ? "none" : $limit}] [llength $over]]
say "$name: done in [expr {[clock seconds] - $start}] s"
