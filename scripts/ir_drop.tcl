# Static drop of one supply net

proc say {text} {
  puts "ir-drop: $text"
  flush stdout
}

proc fail {text} {
  say "FAIL: $text"
  exit 1
}

set def $::env(IR_DEF)
set lefs $::env(IR_LEFS)
set powers $::env(IR_POWERS)
set net_name $::env(IR_NET)
set voltage $::env(IR_VOLTAGE)
set sources $::env(IR_SOURCES)
set voltage_file $::env(IR_VOLTAGE_FILE)
foreach input [concat $def $lefs $powers $sources] {
  if {![file isfile $input]} {
    fail "missing file '$input'"
  }
}

# Read the kit, the views and the layout
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_64x28} {
  read_lef $platform/lef/$macro.lef
}
foreach lef $lefs {
  read_lef $lef
}
read_def $def
set block [ord::get_db_block]
if {[$block findNet $net_name] eq "NULL"} {
  fail "no net $net_name in $def"
}

# Give the layers the kit's resistances, with M8 and M9 as the top's placement takes them
# The analysis reads each layer's sheet resistance from the database, which the kit's LEF leaves at zero, so the
# kit's values per micron (kOhm) are turned into ohms per square at the layer's width and ohms per cut.
set per_micron [dict create M8 $::env(IR_M8_RESISTANCE) M9 $::env(IR_M9_RESISTANCE)]
set per_cut [dict create]
set handle [open $platform/setRC.tcl]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+)} $line -> layer value]} {
    dict set per_micron $layer $value
  } elseif {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer value]} {
    dict set per_cut $layer $value
  }
}
close $handle
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
if {[dict size $per_micron] < 9 || [dict size $per_cut] < 8} {
  fail "$platform/setRC.tcl gives [dict size $per_micron] layers and [dict size $per_cut] vias, not 9 and 8"
}
dict for {name value} $per_micron {
  set layer [$tech findLayer $name]
  $layer setResistance [expr {$value * 1e3 * [$layer getWidth] / double($dbu)}]
}
dict for {name value} $per_cut {
  [$tech findLayer $name] setResistance [expr {$value * 1e3}]
}

# Set every cell's power from the table, and zero for fill and taps
# No Liberty is read, because the analysis takes its own estimate from default activity for every cell that has
# one, whatever power was set for it.
set watts [dict create]
set handle [open $powers]
while {[gets $handle line] >= 0} {
  set fields [split $line \t]
  if {[llength $fields] != 2 || ![string is double -strict [lindex $fields 1]]} {
    fail "unparsed line in $powers: $line"
  }
  dict set watts [lindex $fields 0] [lindex $fields 1]
}
close $handle
set placed 0
set unpowered {}
set total 0.0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set power 0.0
  if {[dict exists $watts $name]} {
    set power [dict get $watts $name]
    dict unset watts $name
    incr placed
  } elseif {![string match {TAPCELL*} [[$inst getMaster] getName]] && ![string match {FILLER*} [[$inst getMaster] getName]]
            && ![string match {DECAP*} [[$inst getMaster] getName]]} {
    lappend unpowered $name
  }
  set total [expr {$total + $power}]
  set_pdnsim_inst_power -inst [$inst getName] -power $power
}
if {[dict size $watts] > 0} {
  fail "[dict size $watts] instances of $powers are not in $def, such as [lindex [dict keys $watts] 0]"
}
if {[llength $unpowered] > 0} {
  fail "[llength $unpowered] cells of $def have no power in $powers, such as [lindex $unpowered 0]"
}
say "$net_name: $placed instances drawing [format %.3f [expr {$total * 1e3}]] mW"

# Feed the net at its sources, or over its block pins when there are none
foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage $voltage
  } elseif {[$net getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage 0
  }
}
if {$sources ne ""} {
  analyze_power_grid -net $net_name -vsrc $sources -voltage_file $voltage_file
} else {
  analyze_power_grid -net $net_name -voltage_file $voltage_file
}
say "$net_name: done"
