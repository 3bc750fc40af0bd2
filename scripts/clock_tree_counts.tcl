# Clock tree counts

# Read the database
read_db $::env(COUNT_DB)
set block [ord::get_db_block]
set root_pattern $::env(COUNT_ROOT_GATES)

# Walk each clock from its port through buffers, inverters and gates
# A buffer counts above the root gates until the walk passes one of them.
foreach port_name {clk ring_clk} {
  set above 0
  set below 0
  set gates 0
  set root_gates 0
  set registers 0
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "clock_tree_counts: no port $port_name"
  }
  set queue [list [$bterm getNet] 0]
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net under]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[dict exists $seen $name]} {
        continue
      }
      if {[regexp {^(BUF|HB|INV)} $master]} {
        dict set seen $name 1
        if {$under} { incr below } else { incr above }
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet] $under
          }
        }
      } elseif {[string match ICG* $master] && $pin eq "CLK"} {
        dict set seen $name 1
        set root 0
        foreach pattern $root_pattern {
          if {[string match $pattern $name]} {
            set root 1
          }
        }
        if {$root} { incr root_gates } else { incr gates }
        lappend queue [[$inst findITerm GCLK] getNet] [expr {$under || $root}]
      } elseif {$pin eq "CLK" || $pin eq "clk"} {
        incr registers
      }
    }
  }
  puts "clock_tree_counts: $port_name: $root_gates root gates, $gates other gates, $above tree buffers and\
    inverters above the root gates, $below below them, $registers clock pins"
}
