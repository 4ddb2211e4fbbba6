# Pin order

# List the bits of ports that match a pattern, buses MSB first
proc port_bits {pattern} {
  set bits {}
  foreach port [get_ports $pattern] {
    set name [get_name $port]
    set index -1
    regexp {\[(\d+)\]$} $name -> index
    lappend bits [list $index $name]
  }
  set ordered {}
  foreach bit [lsort -integer -decreasing -index 0 $bits] {
    lappend ordered [lindex $bit 1]
  }
  return $ordered
}

set die [[ord::get_db_block] getDieArea]
set die_lx [ord::dbu_to_microns [$die xMin]]
set die_ly [ord::dbu_to_microns [$die yMin]]
set die_ux [ord::dbu_to_microns [$die xMax]]
set die_uy [ord::dbu_to_microns [$die yMax]]
set pitch $::env(IO_PIN_PITCH)
set gap $::env(IO_PIN_GAP)

# Place the sample stream on the west edge above clk, north to south in bit order
set inputs {}
foreach group {in_valid in_config in_carrier* in_i* in_q*} {
  lappend inputs {*}[port_bits $group]
}
set middle [expr {($die_ly + $die_uy) / 2.0}]
set y [expr {$middle + $gap + ([llength $inputs] - 1) * $pitch}]
foreach name $inputs {
  place_pin -pin_name $name -layer $::env(IO_PLACER_H) -location [list $die_lx $y] -force_to_die_boundary
  set y [expr {$y - $pitch}]
}

# Place clk between the two streams
place_pin -pin_name clk -layer $::env(IO_PLACER_H) -location [list $die_lx $middle] -force_to_die_boundary

# Place the results below clk, north to south in bit order
set outputs {}
foreach group {out_valid out_ready out_midpoint out_carrier* out_i* out_q*} {
  lappend outputs {*}[port_bits $group]
}
set y [expr {$middle - $gap}]
foreach name $outputs {
  place_pin -pin_name $name -layer $::env(IO_PLACER_H) -location [list $die_lx $y] -force_to_die_boundary
  set y [expr {$y - $pitch}]
}

# Place test access, scan and reset at the west end of the south edge
set tests {}
foreach group {tck tms tdi tdo trst_n scan_en scan_in* scan_out* test_mode rst_n} {
  lappend tests {*}[port_bits $group]
}
set x [expr {$die_lx + $gap}]
foreach name $tests {
  place_pin -pin_name $name -layer $::env(IO_PLACER_V) -location [list $x $die_ly] -force_to_die_boundary
  set x [expr {$x + $::env(IO_TEST_PIN_PITCH)}]
}

# Fail on any port that the lists above left out
set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a place in the pin order: $unplaced"
}
puts "pin order: [llength $inputs] inputs, [llength $outputs] outputs, [llength $tests] test ports"
