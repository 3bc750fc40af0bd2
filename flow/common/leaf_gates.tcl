# Clock gates that drive their registers without a tree

# Return the clock gates whose output reaches register clock pins alone: at most max_registers of them, within a
# box of at most max_span um across and up together, the gate included.
# The tree builder puts a tree, at least one buffer, behind every gate. Behind a gate of a few registers close by
# that buffer costs more than it gives, and the gate's own output drives them (runs/clock-power-01). Far apart, the
# wire would slow the gate's edge too much: at the top some gates' registers lie up to 200 um apart.
proc small_clock_gates {max_registers max_span} {
  set names {}
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set registers 0
    set others 0
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink [$iterm getInst]
      if {[regexp {^(SDF|DFF)} [[$sink getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr registers
        set box [$sink getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
      } else {
        incr others
      }
    }
    set span [expr {double($x1 - $x0 + $y1 - $y0) / $dbu}]
    if {$others == 0 && $registers > 0 && $registers <= $max_registers && $span <= $max_span} {
      lappend names [$inst getName]
    }
  }
  return $names
}
