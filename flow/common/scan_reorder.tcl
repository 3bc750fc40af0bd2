# Scan chains stitched again by clock leaf

set block [ord::get_db_block]
if {![info exists scan_port_base]} {
  set scan_port_base 0
}

# Follow a net forward through buffers and inverter pairs to the scan inputs it feeds
proc scan_loads {net} {
  set loads {}
  set nets [list $net]
  for {set depth 0} {$depth < 64 && [llength $nets]} {incr depth} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend loads $iterm
        } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return $loads
}

# Find where each chain meets its port buffers
# The port buffers stay. A chain starts on the net that feeds its first scan input and ends at the input of the
# buffer that drives its scan output.
set chain_inputs [dict create]
set chain_outputs [dict create]
for {set k 0} {$k < $scan_chains} {incr k} {
  set port [expr {$scan_port_base + $k}]
  set scan_in [$block findBTerm "scan_in\[$port\]"]
  set scan_out [$block findBTerm "scan_out\[$port\]"]
  set loads [scan_loads [$scan_in getNet]]
  if {[llength $loads] != 1} {
    error "scan_reorder: scan_in\[$port\] reaches [llength $loads] scan inputs"
  }
  dict set chain_inputs $port [[lindex $loads 0] getNet]
  set end $scan_out
  foreach iterm [[$scan_out getNet] getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
      set end [[$iterm getInst] findITerm A]
    }
  }
  dict set chain_outputs $port $end
}

# Remove what a net no longer needs once its scan loads are gone
# Buffers that fed only scan inputs go, and so do the nets that the first stitch made for unread outputs.
proc drop_unloaded {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return 0
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
    set driver $iterm
  }
  if {$driver ne "" && [regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]]} {
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbNet_destroy $net
    odb::dbInst_destroy $inst
    drop_unloaded $input
    return 1
  }
  if {[string match "scan_*" [$net getName]] || $driver eq ""} {
    odb::dbNet_destroy $net
    return 1
  }
  return 0
}

# Take the first stitch apart
set kept_nets [dict values $chain_inputs]
set old_nets {}
set removed_latches 0
foreach inst [$block getInsts] {
  if {[string match "scan_lockup_*" [$inst getName]]} {
    lappend old_nets [[$inst findITerm D] getNet]
    set q [[$inst findITerm Q] getNet]
    foreach iterm [$q getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
      }
    }
    odb::dbNet_destroy $q
    odb::dbInst_destroy $inst
    incr removed_latches
  }
}
set unhooked 0
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$si getNet] eq "NULL"} {
    continue
  }
  lappend old_nets [$si getNet]
  $si disconnect
  incr unhooked
}
set dropped 0
foreach net [lsort -unique $old_nets] {
  if {[lsearch -exact $kept_nets $net] < 0} {
    incr dropped [drop_unloaded $net]
  }
}
puts "scan_reorder: took $unhooked scan inputs and $removed_latches lockup latches off, dropped $dropped nets"

# Stitch again in leaf order
set scan_restitch 1
source flow/common/scan_stitch.tcl
set scan_restitch 0
