# Clock network census of a saved layout
# Writes one line for each clock net: its driver, the driver's cell, and every pin that it reaches.

set db_file $::env(CENSUS_DB)
set out_file $::env(CENSUS_OUT)
if {![file isfile $db_file]} {
  puts "clock-census: FAIL: no layout $db_file"
  exit 1
}
read_db $db_file
set block [ord::get_db_block]
set handle [open $out_file w]
puts $handle "net\tdriver\tdriver_cell\tsinks"
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set driver_cell ""
  set sinks {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[$iterm isOutputSignal]} {
      set driver [$inst getName]
      set driver_cell $cell
    } else {
      lappend sinks "[$inst getName]:$cell:[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver [$bterm getName]
      set driver_cell PORT
    }
  }
  puts $handle "[$net getName]\t$driver\t$driver_cell\t[join $sinks ,]"
  incr nets
}
close $handle
if {$nets == 0} {
  puts "clock-census: FAIL: $db_file has no clock nets"
  exit 1
}
puts "clock-census: $nets clock nets of $db_file in $out_file"
