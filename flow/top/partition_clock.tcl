# Partition clock arrival

# Report each partition's clock pin arrival against the top's registers
# The partition's own registers come about its insertion delay after the pin, so a pin that leads the top's
# registers by that much lines the two levels up.
proc report_partition_clocks {stage} {
  global report_dir
  set handle [open $report_dir/${stage}_partitions.rpt w]
  foreach clock {clk ring_clk} {
    dict for {corner pins} [::clock_arrival::sinks $clock] {
      set mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
      foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == port_pair" *] -filter "name == $clock"] {
        with_output_to_variable text [list report_arrival -scene $corner -digits 1 $pin]
        if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
          continue
        }
        set line [format "%s: %s at %s: %s %.1f ps, %.1f ps ahead of the top's registers (mean %.1f ps)" \
          $stage $clock $corner [get_full_name $pin] [expr {($early + $late) / 2}] \
          [expr {$mean - ($early + $late) / 2}] $mean]
        puts $line
        puts $handle $line
      }
    }
  }
  close $handle
}
