# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set lockup_master [$db findMaster $lockup_cell]

# Follow a clock pin back to its port
# Buffers, inverters and clock gates pass the clock on, and any other cell ends the search.
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Find the flop behind a data pin, through buffers and inverters
proc data_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[$inst findITerm SI] ne "NULL"} {
      return $inst
    }
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Get the net on a flop's output, making one for an unread output
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] "scan_[$inst getId]_qn"]
  }
  return [$iterm getNet]
}

# A second stitch after the clock tree keeps the port buffers and the nets between them and the chains
if {![info exists scan_restitch]} {
  set scan_restitch 0
}

# Collect the scan flops by clock
set flops {}
set clock_of [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  if {$source eq ""} {
    error "scan_stitch: no clock port found for [$inst getName]"
  }
  dict set clock_of $inst $source
  lappend flops $inst
}
set clocks [lsort -unique [dict values $clock_of]]
puts "scan_stitch: [llength $flops] scan flops on clocks $clocks"

# Mark synchronizer first stages
# A flop whose data comes straight from a flop of the other clock is the first stage of a synchronizer, and a chain must not end on it.
set first_stages [dict create]
foreach inst $flops {
  set source [data_source [$inst findITerm D]]
  if {$source ne "" && [dict exists $clock_of $source]
      && [dict get $clock_of $source] ne [dict get $clock_of $inst]} {
    dict set first_stages $inst 1
  }
}
puts "scan_stitch: [dict size $first_stages] synchronizer first stages"

# Order each clock's flops along a serpentine over the core
# The ring clock's flops go right after the first core flop, so that no scan port meets the ring tree, which is
# delayed to the core's insertion after the tree is built and would leave the ports' budgets no room. Once the
# clock tree is built, the flops of one leaf net stay together, with the leaves in serpentine order of their
# centres, because a hop between two flops of one leaf needs no hold buffer in shift.
set core_box [$block getCoreArea]
set band [expr {int($scan_band * 1000)}]
proc serpentine_key {x y} {
  global core_box band
  set row [expr {(int($y) - [$core_box yMin]) / $band}]
  return [list $row [expr {$row % 2 ? -int($x) : int($x)}]]
}
set order {}
set ordered [dict create]
foreach clock $clocks {
  set groups [dict create]
  foreach inst $flops {
    if {[dict get $clock_of $inst] ne $clock} {
      continue
    }
    set group [expr {$scan_restitch ? [[[$inst findITerm CLK] getNet] getId] : 0}]
    dict lappend groups $group $inst
  }
  set keyed_groups {}
  dict for {group members} $groups {
    set sum_x 0
    set sum_y 0
    set keyed {}
    foreach inst $members {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      lappend keyed [concat [serpentine_key $x $y] [list $inst]]
    }
    set sorted {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend sorted [lindex $item 2]
    }
    set count [llength $members]
    lappend keyed_groups [concat [serpentine_key [expr {$sum_x / $count}] [expr {$sum_y / $count}]] [list $sorted]]
  }
  set clock_order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed_groups]] {
    set clock_order [concat $clock_order [lindex $item 2]]
  }
  dict set ordered $clock $clock_order
}
set order [lrange [dict get $ordered clk] 0 0]
foreach clock [lsearch -all -inline -not $clocks clk] {
  set order [concat $order [dict get $ordered $clock]]
}
set order [concat $order [lrange [dict get $ordered clk] 1 end]]

# Cut the order into balanced chains
set chains {}
set count [llength $order]
set start 0
for {set k 0} {$k < $scan_chains} {incr k} {
  set length [expr {$count / $scan_chains + ($k < $count % $scan_chains ? 1 : 0)}]
  set chain [lrange $order $start [expr {$start + $length - 1}]]
  incr start $length

  # Move a first stage off the end of the chain
  set last [expr {[llength $chain] - 1}]
  for {set i $last} {$i > 0 && [dict exists $first_stages [lindex $chain $i]]} {incr i -1} {}
  if {$i != $last} {
    set chain [lreplace [linsert $chain end [lindex $chain $i]] $i $i]
  }
  lappend chains $chain
}

# Take the tie-off drivers off the scan outputs
# The source ties scan_out low through buffers, which the stitch replaces.
proc drop_if_unread {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
      return 0
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      odb::dbNet_destroy [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        drop_if_unread [$iterm getInst]
      }
    }
  }
  return 1
}

# Stitch each chain
# A level whose chains start above scan_in[0] sets scan_port_base before sourcing this file.
if {![info exists scan_port_base]} {
  set scan_port_base 0
}
set lockups 0
set records {}
for {set k 0} {$k < $scan_chains} {incr k} {
  set chain [lindex $chains $k]
  set port [expr {$scan_port_base + $k}]
  set scan_in [$block findBTerm "scan_in\[$port\]"]
  set scan_out [$block findBTerm "scan_out\[$port\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan_stitch: no port scan_in\[$port\] or scan_out\[$port\]"
  }

  # Scan input to the first flop
  if {$scan_restitch} {
    set net [dict get $chain_inputs $port]
  } else {
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$port\]"]
      $scan_in connect $net
    }
  }
  [[lindex $chain 0] findITerm SI] connect $net

  # Flop to flop, with a lockup latch where the clock changes
  set cells {}
  set previous ""
  foreach inst $chain {
    if {$previous ne ""} {
      set net [output_net $previous]
      if {[dict get $clock_of $previous] ne [dict get $clock_of $inst]} {
        set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${k}_$lockups"]
        [$latch findITerm D] connect $net
        [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
        set net [odb::dbNet_create $block "scan_lockup_${k}_${lockups}_q"]
        [$latch findITerm Q] connect $net
        lassign [$previous getLocation] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        lappend cells [list [$latch getName] [dict get $clock_of $previous] lockup Q]
        incr lockups
      }
      [$inst findITerm SI] connect $net
    }
    lappend cells [list [$inst getName] [dict get $clock_of $inst] flop QN]
    set previous $inst
  }

  # Last flop to the scan output
  if {$scan_restitch} {
    # The kept output buffers are marked do-not-touch, which also bars a new connection
    set buffer_input [dict get $chain_outputs $port]
    if {[catch {$buffer_input getInst} buffer]} {
      set buffer ""
    }
    set kept [expr {$buffer ne "" && [$buffer isDoNotTouch]}]
    if {$kept} {
      $buffer setDoNotTouch 0
    }
    set old [$buffer_input getNet]
    $buffer_input disconnect
    if {$old ne "NULL" && [llength [$old getITerms]] <= 1 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
    $buffer_input connect [output_net $previous]
    if {$kept} {
      $buffer setDoNotTouch 1
    }
  } else {
    set old [$scan_out getNet]
    $scan_out disconnect
    if {$old ne "NULL"} {
      foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} {
          drop_if_unread [$iterm getInst]
        }
      }
    }
    $scan_out connect [output_net $previous]
  }
  lappend records [list $k $port [llength $chain] $cells]
  puts "scan_stitch: chain $k: [llength $chain] flops, [lindex $cells 0 0] to [lindex $cells end 0]"
}
puts "scan_stitch: $lockups lockup latches"

# Write the chains for the shift simulation
# The database escapes brackets inside names, and the netlist spells them plain.
proc json_string {text} {
  return "\"[string map {\\\[ \[ \\\] \] \" \\\"} $text]\""
}
set handle [open $build_dir/scan_chains.json w]
puts $handle "\{"
puts $handle "  \"scan_enable\": \"scan_en\","
puts $handle "  \"chains\": \["
foreach record $records {
  lassign $record k port length cells
  puts $handle "    \{"
  puts $handle "      \"scan_in\": [json_string "scan_in\[$port\]"],"
  puts $handle "      \"scan_out\": [json_string "scan_out\[$port\]"],"
  puts $handle "      \"flops\": $length,"
  puts $handle "      \"cells\": \["
  set lines {}
  foreach cell $cells {
    lassign $cell name clock kind output
    lappend lines "        \{\"instance\": [json_string $name], \"clock\": [json_string $clock], \"kind\": [json_string $kind], \"output\": [json_string $output]\}"
  }
  puts $handle [join $lines ",\n"]
  puts $handle "      \]"
  puts $handle "    \}[expr {$k < $scan_chains - 1 ? "," : ""}]"
}
puts $handle "  \]"
puts $handle "\}"
close $handle
puts "scan_stitch: wrote $build_dir/scan_chains.json"
