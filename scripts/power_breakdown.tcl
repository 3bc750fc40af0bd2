# Power by cell kind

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

# Link both levels with their parasitics
read_verilog build/checks/ramie_xsw.v
read_verilog build/checks/port_pair.v
link_design ramie_xsw
read_spef build/ramie_xsw/route.spef
foreach instance {u_pair0 u_pair1 u_pair2 u_pair3} {
  read_spef -path $instance build/port_pair/route.spef
}

# Keep the SDC's port settings and drop its clocks, as the idle power check does
read_sdc constraints/ramie_xsw.func.sdc
delete_clock [all_clocks]

# Sum each kind of cell over the run's window
set run $::env(POWER_RUN)
read_saif -scope ramie_tb/dut build/checks/power/idle/$run/window.saif
foreach {kind filter} {
  clock_gates "ref_name =~ ICG*"
  clock_buffers "name =~ *clkbuf* || name =~ *clkload* || name =~ *memory_clock* || name =~ *_feed*"
  registers "ref_name =~ *DFF* || ref_name =~ SDF*"
  hold_buffers "ref_name =~ HB*"
} {
  set cells [get_cells -hierarchical -quiet -filter $filter *]
  with_output_to_variable text { report_power -instances $cells -digits 9 }
  set total 0.0
  foreach line [split $text "\n"] {
    if {[llength $line] == 5 && [string is double -strict [lindex $line 3]]} {
      set total [expr {$total + [lindex $line 3]}]
    }
  }
  puts [format "power-breakdown: %s %-14s %6d cells %8.3f mW" $run $kind [llength $cells] [expr {$total * 1e3}]]
}
