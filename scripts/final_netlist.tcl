# Netlist of a routed layout

set platform $::env(FLOW_HOME)/platforms/asap7

# Read the kit, the partition views and the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_64x28} {
  read_lef $platform/lef/$macro.lef
}
foreach lef [split [string trim [expr {[info exists ::env(NETLIST_LEFS)] ? $::env(NETLIST_LEFS) : ""}]]] {
  if {$lef ne ""} {
    read_lef $lef
  }
}
puts "final_netlist: reading $::env(NETLIST_DEF)"
read_def $::env(NETLIST_DEF)

# Write the logic without taps, fill and decaps
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)
puts "final_netlist: wrote $::env(NETLIST_OUT)"
