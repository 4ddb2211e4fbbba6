# LEF abstract against the final layout

read_db $::env(FINAL_DB)
set block [ord::get_db_block]
set lef_file $::env(LEF_FILE)
set taps_per_edge $::env(PDN_TAPS)
set errors 0

proc miss {message} {
  puts "check_abstract: $message"
  incr ::errors
}

proc microns {values} {
  return [lmap value $values {format %.3f [ord::dbu_to_microns $value]}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Read the macro's size, pins and obstructions
if {![file exists $lef_file]} {
  miss "$lef_file is missing"
  puts "check_abstract: FAIL"
  exit 1
}
set file [open $lef_file]
set text [read $file]
close $file
set size {}
set pins {}
set obstructions {}
set section ""
set pin ""
set layer ""
set line_number 0
foreach line [split $text "\n"] {
  incr line_number
  set line [string trim $line]
  if {[regexp {^SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
    set size [list $width $height]
  } elseif {[regexp {^PIN\s+(\S+)} $line -> pin]} {
    set section pin
    dict set pins $pin {direction {} use {} ports {}}
  } elseif {$section eq "pin" && [regexp {^DIRECTION\s+(\S+)\s*;} $line -> direction]} {
    dict set pins $pin direction $direction
  } elseif {$section eq "pin" && [regexp {^USE\s+(\S+)\s*;} $line -> use]} {
    dict set pins $pin use $use
  } elseif {$line eq "OBS"} {
    set section obstruction
  } elseif {[regexp {^LAYER\s+(\S+)} $line -> name]} {
    set layer $name
  } elseif {[regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
    set rect [lmap value [list $x0 $y0 $x1 $y1] {format %.3f $value}]
    if {$section eq "pin"} {
      dict with pins $pin {
        lappend ports [list $layer $rect]
      }
    } elseif {$section eq "obstruction"} {
      dict lappend obstructions $layer $rect
    } else {
      miss "line $line_number: a rectangle outside any pin or obstruction"
    }
  } elseif {[regexp {^(RECT|POLYGON)} $line]} {
    miss "line $line_number: cannot read '$line'"
  }
}
puts "check_abstract: $lef_file, [dict size $pins] pins, obstructions on [dict keys $obstructions]"

# Compare the size with the die
set die [$block getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  miss "the die does not start at the origin"
}
set die_size [microns [list [$die dx] [$die dy]]]
if {[lmap value $size {format %.3f $value}] ne $die_size} {
  miss "size $size, the die is $die_size"
}

# Compare every pin with the database: direction, use, layer and place
set directions {INPUT INPUT OUTPUT OUTPUT INOUT INOUT FEEDTHRU INOUT}
set supply_rects {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![dict exists $pins $name]} {
    miss "pin $name is missing"
    continue
  }
  set expected [string map $directions [$bterm getIoType]]
  if {[dict get $pins $name direction] ne $expected} {
    miss "pin $name has direction [dict get $pins $name direction], not $expected"
  }
  set sig_type [$bterm getSigType]
  if {$sig_type in {POWER GROUND} && [dict get $pins $name use] ne $sig_type} {
    miss "pin $name has use [dict get $pins $name use], not $sig_type"
  }
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [microns [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]]
    }
  }
  set ports [dict get $pins $name ports]
  if {[lsort $shapes] ne [lsort $ports]} {
    miss "pin $name has ports {$ports}, the layout has {$shapes}"
  }
  if {$sig_type in {POWER GROUND}} {
    set edges {}
    foreach port $ports {
      lassign $port port_layer rect
      lappend supply_rects $rect
      lassign $rect x0 y0 x1 y1
      if {$port_layer ne "TopMetal1"} {
        miss "supply pin $name has a port on $port_layer"
      } elseif {$y0 == 0} {
        dict incr edges "$name south"
      } elseif {$y1 == [lindex $die_size 1]} {
        dict incr edges "$name north"
      } else {
        miss "supply pin $name has a port off the north and south edges: $rect"
      }
    }
    foreach edge {south north} {
      set count [expr {[dict exists $edges "$name $edge"] ? [dict get $edges "$name $edge"] : 0}]
      if {$count != $taps_per_edge} {
        miss "supply pin $name has $count taps on the $edge edge, not $taps_per_edge"
      }
    }
  }
  dict unset pins $name
}
if {[dict size $pins] > 0} {
  miss "pins that the layout lacks: [dict keys $pins]"
}

# Require obstructions on the signal routing layers, none on TopMetal2, and none over a supply tap
set obstruction_layers {}
set routing 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  if {[$layer getName] eq $::env(MIN_ROUTING_LAYER)} {
    set routing 1
  }
  if {$routing} {
    lappend obstruction_layers [$layer getName]
  }
  if {[$layer getName] eq $::env(MAX_ROUTING_LAYER)} {
    set routing 0
  }
}
foreach layer $obstruction_layers {
  if {![dict exists $obstructions $layer]} {
    miss "no obstruction on $layer"
  }
}
if {[regexp -line {^\s*LAYER\s+TopMetal2\b} $text]} {
  miss "TopMetal2 appears in the abstract"
}
if {[dict exists $obstructions TopMetal1]} {
  foreach rect [dict get $obstructions TopMetal1] {
    foreach tap $supply_rects {
      if {[overlaps $rect $tap]} {
        miss "TopMetal1 obstruction $rect covers the supply tap $tap"
      }
    }
  }
}

if {$errors > 0} {
  puts "check_abstract: $errors misses"
  puts "check_abstract: FAIL"
  exit 1
}
puts "check_abstract: size, [llength [$block getBTerms]] pins and obstructions on $obstruction_layers agree with the layout"
puts "check_abstract: PASS"
