# Floorplan

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Round a length up or down to a step
proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}
proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}
proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Measure the netlist, counting each scan register at its scan twin's size
set scan_map [dict create {*}$::env(SCAN_CELL_MAP)]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
  }
}
set scan_growth 0.0
set scan_count 0
foreach register [all_registers -rise_clock $::env(SCAN_CLOCK) -edge_triggered -cells] {
  set master [$db findMaster [get_property $register ref_name]]
  set name [$master getName]
  if {[dict exists $scan_map $name]} {
    set twin [$db findMaster [dict get $scan_map $name]]
    set scan_growth [expr {$scan_growth + [master_area $twin] - [master_area $master]}]
    incr scan_count
  }
}

# Take the fixed core, and measure what the netlist fills of it
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set placed_cell_area [expr {$cell_area * (1.0 + $::env(LAYOUT_GROWTH) / 100.0) + $scan_growth}]
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set outline "fixed"

# Size the core by the outline rule where no outline is fixed
if {$core_width eq "" || $core_height eq ""} {
  set rule_area [expr {($placed_cell_area + $macro_area) / ($::env(OUTLINE_UTILIZATION) / 100.0)}]
  set core_width [snap_up [expr {sqrt($rule_area / $::env(OUTLINE_ASPECT))}] $site_width]
  set core_height [snap_up [expr {$rule_area / $core_width}] $row_height]
  set core_width [format %.2f $core_width]
  set core_height [format %.2f $core_height]
  set outline "by the rule, $::env(OUTLINE_UTILIZATION)% at $::env(OUTLINE_ASPECT) tall to 1 wide"
}
if {abs([snap_down $core_width $site_width] - $core_width) > 1e-6 || abs([snap_down $core_height $row_height] - $core_height) > 1e-6} {
  error "the core of $core_width x $core_height um is not a whole number of sites and rows"
}
set planned_utilization [expr {100.0 * ($placed_cell_area + $macro_area) / ($core_width * $core_height)}]
if {$planned_utilization > $::env(CORE_UTILIZATION_LIMIT)} {
  error "the netlist fills [format %.1f $planned_utilization]% of the core, more than $::env(CORE_UTILIZATION_LIMIT)%"
}
set margin_x $::env(CORE_MARGIN_X)
set margin_y $::env(CORE_MARGIN_Y)
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
  -site $::env(PLACE_SITE)

# Make tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Place the ports
source [file join [file dirname [info script]] pin_order.tcl]

# Find the macros by cell, in name order
proc macros_of {cell pattern} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $cell && [string match $pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}
set banks [macros_of $::env(FIFO_MACRO) *]
set coefficients [macros_of $::env(SMALL_MACRO) $::env(COEFFICIENT_PATTERN)]
set contexts {}
foreach name [macros_of $::env(SMALL_MACRO) *] {
  if {$name ni $coefficients} {
    lappend contexts $name
  }
}
if {[llength $banks] != 8 || [llength $coefficients] != 2 || [llength $contexts] < 5} {
  error "expected 8 FIFO banks, 2 coefficient and 5 or more context macros, found [llength $banks], [llength $coefficients] and [llength $contexts]"
}

set fifo_master [$db findMaster $::env(FIFO_MACRO)]
set bank_width [expr {double([$fifo_master getWidth]) / $dbu}]
set bank_height [expr {double([$fifo_master getHeight]) / $dbu}]
set small_master [$db findMaster $::env(SMALL_MACRO)]
set small_width [expr {double([$small_master getWidth]) / $dbu}]
set small_height [expr {double([$small_master getHeight]) / $dbu}]
set channel $::env(MACRO_CHANNEL)
set gap $::env(MACRO_GAP)
set core_lx $margin_x
set core_ly $margin_y
set core_ux [expr {$margin_x + $core_width}]
set core_uy [expr {$margin_y + $core_height}]
set placements {}

# Place the FIFO banks in two blocks of four against the north and south edges, flush east.
# The lower row of each block is mirrored, so all four pin edges face the block's channel.
set east_x [snap_down [expr {$core_ux - $bank_width}] $site_width]
set west_x [snap_down [expr {$east_x - $gap - $bank_width}] $site_width]
set north_top_y [snap_down [expr {$core_uy - $bank_height}] 0.42]
set north_low_y [snap_down [expr {$north_top_y - $channel - $bank_height}] 0.42]
set south_low_y [snap_up $core_ly 0.42]
set south_top_y [snap_up [expr {$south_low_y + $bank_height + $channel}] 0.42]
set bank_places [list \
  [list $west_x $south_low_y MX] [list $east_x $south_low_y MX] \
  [list $west_x $south_top_y R0] [list $east_x $south_top_y R0] \
  [list $west_x $north_low_y MX] [list $east_x $north_low_y MX] \
  [list $west_x $north_top_y R0] [list $east_x $north_top_y R0]]
foreach name $banks place $bank_places {
  lassign $place x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  lappend placements [list $name $x $y $orient]
}

# Stack the small macros against the east edge of the middle band in facing pairs, coefficients on top.
# Each pair's channel opens west; a last single macro faces down onto a channel of its own.
set stack [concat $coefficients $contexts]
set count [llength $stack]
set pairs [expr {$count / 2}]
set stack_channels [lrepeat [expr {$pairs + $count % 2}] $::env(STACK_CHANNEL)]
if {[info exists ::env(STACK_CHANNELS)] && $::env(STACK_CHANNELS) ne ""} {
  set stack_channels $::env(STACK_CHANNELS)
  if {[llength $stack_channels] != $pairs + $count % 2} {
    error "STACK_CHANNELS gives [llength $stack_channels] channel widths for [expr {$pairs + $count % 2}] channels of the stack"
  }
}
set stack_height [expr {$pairs * 2 * $small_height + ($count % 2) * $small_height + [tcl::mathop::+ {*}$stack_channels] + ($pairs - 1 + $count % 2) * $gap}]
set band_ly [expr {$south_top_y + $bank_height}]
set band_uy $north_low_y
if {$stack_height > $band_uy - $band_ly - 2 * $gap} {
  error "the small macros need [format %.1f $stack_height] um but the middle band has [format %.1f [expr {$band_uy - $band_ly}]] um"
}
if {$west_x - $core_lx < 2 * $channel} {
  error "the corridor west of the FIFO banks is only [format %.1f [expr {$west_x - $core_lx}]] um wide"
}
set small_x [snap_down [expr {$core_ux - $small_width}] $site_width]
set top_y [snap_down [expr {($band_ly + $band_uy + $stack_height) / 2.0}] 0.42]
set y $top_y
set index 0
set back_gaps {}
set stack_places {}
foreach name $stack {
  if {$index % 2 == 0} {
    if {$index > 0} {
      lappend back_gaps [list $y [expr {$y + $gap}]]
    }
    set y [snap_down [expr {$y - $small_height}] 0.42]
    set orient R0
  } else {
    set y [snap_down [expr {$y - [lindex $stack_channels [expr {$index / 2}]] - $small_height}] 0.42]
    set orient MX
  }
  lappend stack_places [list $name $y $orient]
  if {$index % 2 == 1} {
    set y [expr {$y - $gap}]
  }
  incr index
}

# Turn the stack upside down where the level puts the coefficient pair at its south end, next to
# the interpolator. Each pair still faces its channel, and a last single macro faces up.
if {$::env(STACK_COEFFICIENTS) eq "south"} {
  set bottom_y [lindex $stack_places end 1]
  set stack_places [lmap place $stack_places {
    lassign $place name y orient
    list $name [snap_down [expr {$top_y + $bottom_y - $y - $small_height}] 0.42] [expr {$orient eq "R0" ? "MX" : "R0"}]
  }]
  set back_gaps [lmap back $back_gaps {
    lassign $back low_y top_y_gap
    list [expr {$top_y + $bottom_y - $top_y_gap}] [expr {$top_y + $bottom_y - $low_y}]
  }]
} elseif {$::env(STACK_COEFFICIENTS) ne "north"} {
  error "STACK_COEFFICIENTS is $::env(STACK_COEFFICIENTS), where north or south is expected"
}
foreach place $stack_places {
  lassign $place name y orient
  place_macro -macro_name $name -location [list $small_x $y] -orientation $orient -exact
  lappend placements [list $name $small_x $y $orient]
}

# Fix the macros and cut the rows around them
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# Keep cells out of the narrow gaps between macros that face each other back to back or side by side
set gap_boxes {}
foreach y [list $south_low_y $south_top_y $north_low_y $north_top_y] {
  lappend gap_boxes [list [expr {$west_x + $bank_width}] $y $east_x [expr {$y + $bank_height}]]
}
foreach back $back_gaps {
  lassign $back low_y top_y
  lappend gap_boxes [list $small_x $low_y $core_ux $top_y]
}
foreach box $gap_boxes {
  create_blockage -region $box
}

# Build the power grid
source [file join [file dirname [info script]] pdn.tcl]

# Record the derived sizes
set report [open $::env(REPORTS_DIR)/floorplan.rpt w]
puts $report "netlist cell area      [format %.0f $cell_area] um2"
puts $report "scan registers         $scan_count, [format %.0f $scan_growth] um2 more as scan cells"
puts $report "cell area with growth  [format %.0f $placed_cell_area] um2 ($::env(LAYOUT_GROWTH)% for buffers and tree)"
puts $report "macro area             [format %.0f $macro_area] um2"
puts $report "core                   [format %.2f $core_width] x [format %.2f $core_height] um, [format %.0f [expr {$core_width * $core_height}]] um2, $outline"
puts $report "die                    [format %.2f $die_width] x [format %.2f $die_height] um"
puts $report "die area               [format %.0f [expr {$die_width * $die_height}]] um2"
puts $report "planned utilization    [format %.1f $planned_utilization]% of the core"
puts $report "netlist utilization    [format %.1f [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]%"
puts $report "corridor west of banks [format %.2f [expr {$west_x - $core_lx}]] um"
puts $report "middle band            [format %.2f $band_ly] to [format %.2f $band_uy] um, small macro stack [format %.2f $stack_height] um"
puts $report "macros (lower left, orientation):"
foreach place $placements {
  lassign $place name x y orient
  puts $report [format "  %-60s %9.2f %9.2f %s" $name $x $y $orient]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/floorplan.rpt]

save_stage floorplan
