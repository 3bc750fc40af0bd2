# Flat timing across levels

proc say {text} {
  puts "flat-timing: $text"
  flush stdout
}

proc fail {text} {
  say "FAIL: $text"
  exit 1
}

proc env_or {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set top $::env(FLAT_TOP)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set check $::env(FLAT_CHECK)
set sdc $::env(FLAT_SDC)
set netlists $::env(FLAT_NETLISTS)
set top_spef $::env(FLAT_SPEF)
set instances [env_or FLAT_INSTANCES ""]
set instance_spef [env_or FLAT_INSTANCE_SPEF ""]
set report_dir $::env(FLAT_REPORTS)
set report_paths [env_or FLAT_PATHS 20]
set name ${mode}_${corner}_$check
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
switch -- $check {
  setup { set delay max }
  hold { set delay min }
  default { fail "$name: check must be setup or hold, not $check" }
}
switch -- $corner {
  slow { set code SS }
  fast { set code FF }
  default { fail "$name: corner must be slow or fast, not $corner" }
}
set start [clock seconds]

# Read the kit at the corner
# The macros have a typical view only, which the SDC derates.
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
say "$name: read the $corner Liberty"

# Link the levels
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
say "$name: linked $top from [llength $netlists] netlists"

# Read each level's parasitics
read_spef $top_spef
foreach instance $instances {
  read_spef -path $instance $instance_spef
}
say "$name: read the parasitics of $top and [llength $instances] partition instances"

# Read the mode's constraints on the built clock trees
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
say "$name: read $sdc"

# Free scan_en in shift mode
# The timer passes no clock edge through a clock gate whose test enable is held at 1, which would leave every gated
# register of the shift mode untimed. Freed, it lets the gates pass the clocks, and both inputs of each scan flop are
# checked. Paths from scan_en itself stay untimed, as under the case analysis.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
  say "$name: scan_en freed, so that the clock gates pass the shift clocks"
}

# Refuse registers without a clock
with_output_to_variable setup_text { check_setup -verbose -no_clock }
set unclocked 0
foreach line [split $setup_text "\n"] {
  if {[regexp {There (?:is|are) (\d+) unclocked register} $line -> count]} {
    set unclocked $count
  }
}
if {$unclocked > 0} {
  set handle [open $report_dir/${name}_unclocked.rpt w]
  puts $handle $setup_text
  close $handle
  fail "$name: $unclocked register or latch clock pins without a clock ($report_dir/${name}_unclocked.rpt)"
}
say "$name: every register has a clock"

# Check that every net is annotated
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

# Count the listed drivers whose net reaches a load
# A driver whose net has no other pin, such as an unused adder carry, has no wire and so no parasitics.
set unannotated 0
set dangling 0
set missing {}
set listed 0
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
    incr unannotated
    lappend missing $driver
  } else {
    incr dangling
  }
}
if {$listed != [dict get $counts unannotated] + [dict get $counts partial]} {
  fail "$name: read $listed drivers in the annotation report, which counts [expr {[dict get $counts unannotated] + [dict get $counts partial]}]"
}
set handle [open $report_dir/${name}_unannotated.rpt w]
puts $handle [join $missing "\n"]
close $handle
foreach driver [lrange $missing 0 9] {
  say "$name: no parasitics on the net of $driver"
}
say "$name: [dict get $counts unannotated] unannotated and [dict get $counts partial] partially annotated drivers,\
  $dangling of them without loads, $unannotated with loads"

# Report the worst slack and the worst paths
set worst [worst_slack -$delay]
set total [total_negative_slack -$delay]
report_checks -path_delay $delay -group_path_count $report_paths -fields {slew cap fanout} -digits 1 \
  > $report_dir/${name}.rpt
say [format "%s: worst %s slack %.1f ps, total negative %.1f ps" $name $check $worst $total]

# Report the worst path through each port group of the partition boundary
set port_groups {}
foreach side {lane proto} {
  foreach group {rx tx enq head grant xbi egr ecrd} {
    lappend port_groups ${side}_${group}_*
  }
}
lappend port_groups ring_in_* ring_out_* ring_rst_n rst_n scan_in* scan_out*
set boundaries [expr {[llength $instances] ? $instances : [list ""]}]
set unconstrained {}
set handle [open $report_dir/${name}_groups.rpt w]
foreach instance $boundaries {
  foreach group $port_groups {
    if {$instance eq ""} {
      set pins [get_ports -quiet $group]
      set label $group
    } else {
      set pins [get_pins -quiet $instance/$group]
      set label $instance/$group
    }
    if {$pins eq ""} {
      close $handle
      fail "$name: no pins match $label"
    }
    set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      say [format "%s: %-26s no constrained path" $name $label]
      puts $handle "$label: no constrained path"
      lappend unconstrained $label
      continue
    }
    set path_end [lindex $ends 0]
    set slack [sta::time_sta_ui [$path_end slack]]
    set endpoint [get_full_name [[$path_end path] pin]]
    say [format "%s: %-26s %8.1f ps  to %s" $name $label $slack $endpoint]
    puts $handle "==== $label"
    close $handle
    report_checks -through $pins -path_delay $delay -digits 1 -fields {slew cap} >> $report_dir/${name}_groups.rpt
    set handle [open $report_dir/${name}_groups.rpt a]
  }
}
close $handle

# Write the slack through each boundary pin
# The slack through a pin is its required time less its arrival, so the difference between the same pin's slack
# here and in the partition alone is what the top adds to the partition's budget at that pin. A partition pin is
# no timing node, so its slack is read at the loads of its net: inside the partition for an input, outside it for an
# output. Only paths through the pin reach those loads.
proc boundary_loads {pin instance} {
  set name [get_property $pin name]
  if {[get_property $pin direction] eq "input"} {
    set nets [get_nets -quiet $instance/$name]
    set inside 1
  } else {
    set nets [get_nets -quiet -of_objects $pin]
    set inside 0
  }
  set loads {}
  foreach net $nets {
    foreach load [get_pins -quiet -of_objects $net] {
      if {[get_property $load is_hierarchical] || [get_property $load direction] ne "input"} {
        continue
      }
      if {[string match "$instance/*" [get_full_name $load]] == $inside} {
        lappend loads $load
      }
    }
  }
  return $loads
}

proc pin_slack {pin instance delay} {
  set objects [expr {$instance eq "" ? [list $pin] : [boundary_loads $pin $instance]}]
  set worst ""
  foreach object $objects {
    set slack [get_property $object slack_$delay]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
}

if {[env_or FLAT_PIN_SLACKS 0]} {
  set handle [open $report_dir/${name}_pins.csv w]
  puts $handle "boundary,pin,direction,slack_ps"
  set pin_count 0
  foreach instance $boundaries {
    foreach group $port_groups {
      if {$instance eq ""} {
        set pins [get_ports -quiet $group]
      } else {
        set pins [get_pins -quiet $instance/$group]
      }
      foreach pin $pins {
        set slack [pin_slack $pin $instance $delay]
        puts $handle "[expr {$instance eq {} ? $top : $instance}],[get_property $pin name],[get_property $pin direction],$slack"
        incr pin_count
      }
    }
  }
  close $handle
  say "$name: slack through $pin_count boundary pins in $report_dir/${name}_pins.csv"
}

# Judge the run
set seconds [expr {[clock seconds] - $start}]
if {$unannotated > 0} {
  fail "$name: $unannotated nets with loads lack parasitics ($report_dir/${name}_unannotated.rpt, $seconds s)"
}
if {[llength $unconstrained]} {
  fail "$name: no constrained path through [llength $unconstrained] port groups, [lrange $unconstrained 0 3] and so on ($seconds s)"
}
if {$worst < 0} {
  fail [format "%s: worst %s slack %.1f ps (%s, %d s)" $name $check $worst $report_dir/${name}.rpt $seconds]
}
say [format "%s: PASS, %s slack %.1f ps, all nets annotated, %d s" $name $check $worst $seconds]
