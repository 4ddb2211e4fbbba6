# Power grid

# Connect the supply pins of cells and macros
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Space the TopMetal1 straps so that each fifth of the core holds one pair under a tap
set core [[ord::get_db_block] getCoreArea]
set core_width [ord::dbu_to_microns [$core dx]]
set tm1_pitch [expr {floor($core_width / $::env(PDN_TAPS) / 0.01) * 0.01}]
set tm1_offset [expr {floor(($tm1_pitch - 2 * $::env(PDN_TM1_WIDTH) - $::env(PDN_TM1_SPACING)) / 2.0 / 0.01) * 0.01}]

# Build the core grid: rails on Metal1, straps on TopMetal1 out to the north and south edges
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(PDN_TM1_WIDTH) -spacing $::env(PDN_TM1_SPACING) \
  -pitch $tm1_pitch -offset $tm1_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Cross every macro with Metal5 straps that reach its Metal4 supply pins.
# Their pitch puts a strap of each net over both the VDD and the VDDARRAY pins of the short 64x64 macro.
define_pdn_grid -name macros -macro -cells [list $::env(FIFO_MACRO) $::env(SMALL_MACRO)] -voltage_domains CORE \
  -starts_with POWER -halo 0
add_pdn_stripe -grid macros -layer Metal5 -width $::env(PDN_M5_WIDTH) -pitch $::env(PDN_M5_PITCH) \
  -offset $::env(PDN_M5_OFFSET)
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen -dont_add_pins

# Make the block's supply pins: one tap on each TopMetal1 strap at the north edge and one at the south edge,
# where the chip's TopMetal2 lands on them
set block [ord::get_db_block]
set tm1 [[ord::get_db_tech] findLayer TopMetal1]
set die [$block getDieArea]
set tap_length [ord::microns_to_dbu $::env(PDN_TAP_LENGTH)]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  $bterm setSpecial
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $tm1 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
        lappend straps [list [$box xMin] [$box xMax]]
      }
    }
  }
  if {[llength $straps] != $::env(PDN_TAPS)} {
    error "$net_name has [llength $straps] TopMetal1 straps across the die, not $::env(PDN_TAPS)"
  }
  foreach strap $straps {
    lassign $strap x_min x_max
    foreach edge {south north} {
      set pin [odb::dbBPin_create $bterm]
      if {$edge eq "south"} {
        odb::dbBox_create $pin $tm1 $x_min [$die yMin] $x_max [expr {[$die yMin] + $tap_length}]
      } else {
        odb::dbBox_create $pin $tm1 $x_min [expr {[$die yMax] - $tap_length}] $x_max [$die yMax]
      }
      $pin setPlacementStatus FIRM
    }
  }
}
# Fail on any part of the grid that no strap feeds
check_power_grid -net VDD
check_power_grid -net VSS
puts "power grid: $::env(PDN_TAPS) TopMetal1 straps per rail at a pitch of $tm1_pitch um, each tapped at both edges"
