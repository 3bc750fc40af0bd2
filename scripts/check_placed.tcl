# Placed layout check

set platform $::env(FLOW_HOME)/platforms/asap7
set def_file $::env(CHECK_DEF)
set sdc_file $::env(CHECK_SDC)
set failures 0

proc fail {message} {
  puts "check_placed: FAIL $message"
  incr ::failures
}

# Read the kit, every threshold flavour and the macros
puts "check_placed: reading the kit"
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_64x28} {
  read_lef $platform/lef/$macro.lef
}
foreach library [glob $platform/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_*.lib*] {
  read_liberty $library
}
foreach macro {fakeram_256x128 fakeram7_64x28} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Read the placed layout
puts "check_placed: reading $def_file"
if {![file exists $def_file]} {
  puts "check_placed: FAIL no layout at $def_file"
  exit 1
}
read_def $def_file
set block [ord::get_db_block]
puts "check_placed: [llength [$block getInsts]] instances"

# Read the constraints and collect names that match nothing
puts "check_placed: reading $sdc_file"
sta::redirect_string_begin
set read_error [catch {read_sdc $sdc_file} message]
set text [sta::redirect_string_end]
if {$read_error} {
  fail "$sdc_file does not read: $message"
}
foreach line [split $text "\n"] {
  if {[string match "*not found*" $line]} {
    fail "$sdc_file names nothing: $line"
  }
}

# Check that every endpoint and port is constrained
puts "check_placed: checking the constraints"
sta::redirect_string_begin
check_setup -verbose
set text [string trim [sta::redirect_string_end]]
set shown 0
foreach line [split $text "\n"] {
  if {[string match "Warning:*" $line]} {
    fail "constraints: $line"
  } elseif {[string trim $line] ne "" && [incr shown] <= 20} {
    puts "check_placed:   [string trim $line]"
  }
}

# Check every macro's placement
puts "check_placed: checking the macros"
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {![llength $macros]} {
  fail "no macro in the layout"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    fail "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    fail "macro $name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# Check that every supply pin is on a supply net
puts "check_placed: checking the supply pins"
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr loose
      if {$loose <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$loose > 10} {
  fail "[expr {$loose - 10}] more supply pins are not on a supply net"
}

# Check that each supply net is connected
puts "check_placed: checking the power grid"
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {[catch {check_power_grid -net $name} message]} {
    fail "supply net $name: $message"
  }
}

if {$failures} {
  puts "check_placed: $failures failures in $def_file"
  exit 1
}
puts "check_placed: PASS $def_file"
