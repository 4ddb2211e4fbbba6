# LEF abstract of the final layout

read_db $::env(FINAL_DB)
set block [ord::get_db_block]
set lef_file $::env(LEF_FILE)
set raw_file $lef_file.raw
write_abstract_lef $raw_file
puts "abstract: wrote $raw_file"

# Collect the supply taps in microns
set taps {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend taps [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
    }
  }
}
puts "abstract: [llength $taps] supply taps"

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

# Keep the TopMetal1 obstruction off the supply taps. The writer covers each strap from edge to
# edge, taps included, and a router can take an obstruction over a pin as a blockage of it.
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
  if {$in_obstruction && $layer eq "TopMetal1" &&
      [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
    set pieces [list [list $x0 $y0 $x1 $y1]]
    foreach tap $taps {
      set pieces [concat {*}[lmap piece $pieces {cut_rect $piece $tap}]]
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
puts "abstract: trimmed $trimmed TopMetal1 obstructions off the taps, wrote $lef_file"
