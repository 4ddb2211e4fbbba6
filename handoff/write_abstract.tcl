# LEF abstract of the final layout

read_db $::env(FINAL_DB)
set block [ord::get_db_block]
set lef_file $::env(LEF_FILE)
set raw_file $lef_file.raw
# Bloat the obstructions of each occupied layer to the outline where the level asks for it, so that
# a chip router can't cross the block on those layers
if {$::env(ABSTRACT_BLOAT)} {
  write_abstract_lef -bloat_occupied_layers $raw_file
} else {
  write_abstract_lef $raw_file
}
puts "abstract: wrote $raw_file"

# Collect the pin shapes in microns by layer: the supply taps, and with bloated obstructions every
# signal pin too
set holes [dict create]
set taps 0
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  if {!$supply && !$::env(ABSTRACT_BLOAT)} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend holes [[$box getTechLayer] getName] \
        [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
      incr taps $supply
    }
  }
}
puts "abstract: $taps supply taps"

# Cut a rectangle around another and return what is left, as rectangles
proc cut_rect {rect hole} {
  lassign $rect x0 y0 x1 y1
  lassign $hole hx0 hy0 hx1 hy1
  if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} {
    return [list $rect]
  }
  set pieces {}
  if {$hy1 < $y1} {
    lappend pieces [list $x0 $hy1 $x1 $y1]
  }
  if {$hy0 > $y0} {
    lappend pieces [list $x0 $y0 $x1 $hy0]
  }
  set band_y0 [expr {max($y0, $hy0)}]
  set band_y1 [expr {min($y1, $hy1)}]
  if {$hx0 > $x0} {
    lappend pieces [list $x0 $band_y0 $hx0 $band_y1]
  }
  if {$hx1 < $x1} {
    lappend pieces [list $hx1 $band_y0 $x1 $band_y1]
  }
  return $pieces
}

# Keep the obstructions off the pins. The writer covers each TopMetal1 strap from edge to edge, taps
# included, bloating covers the signal pins too, and a router can take an obstruction over a pin as
# a blockage of it.
set file [open $raw_file]
set lines [split [read $file] "\n"]
close $file
set output {}
set in_obstruction 0
set layer ""
set trimmed 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {[regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
  }
  regexp {^\s*LAYER\s+(\S+)} $line -> layer
  if {$in_obstruction && [dict exists $holes $layer] &&
      [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
    set pieces [list [list $x0 $y0 $x1 $y1]]
    foreach hole [dict get $holes $layer] {
      set pieces [concat {*}[lmap piece $pieces {cut_rect $piece $hole}]]
    }
    if {[llength $pieces] != 1 || [lindex $pieces 0] ne [list $x0 $y0 $x1 $y1]} {
      incr trimmed
    }
    foreach piece $pieces {
      lappend output "${indent}RECT  [join [lmap value $piece {format %.3f $value}]] ;"
    }
    continue
  }
  lappend output $line
}
set file [open $lef_file w]
puts -nonewline $file [join $output "\n"]
close $file
file delete $raw_file
puts "abstract: trimmed $trimmed obstructions off the pins, wrote $lef_file"
