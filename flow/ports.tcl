# Port structure

set block [ord::get_db_block]
set db [ord::get_db]
set port_reach [ord::microns_to_dbu $::env(PORT_REGISTER_REACH)]

# List the ports that match the patterns, ordered along their edge
proc edge_ports {patterns} {
  set block [ord::get_db_block]
  set ports {}
  foreach port [get_ports $patterns] {
    set bterm [$block findBTerm [get_name $port]]
    lassign [pin_centre $bterm] x y
    lappend ports [list [expr {$x - $y}] [$bterm getName] $bterm]
  }
  return [lmap port [lsort -integer -index 0 [lsort -index 1 $ports]] {lindex $port 2}]
}

proc pin_centre {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL"}]
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Put cells in series between a net and the given loads, each {master name}, the first nearest the
# net. Each new net is named after the cell that drives it, with _out added, since a netlist can't
# give a net and an instance one name.
proc insert_series {net loads cells} {
  set block [ord::get_db_block]
  set inserted {}
  foreach cell $cells {
    lassign $cell master name
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_out]
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    lappend inserted $inst
    set net $output
  }
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  return $inserted
}

# Record what already takes room in the rows: fixed cells and placement blockages
set port_rows {}
foreach row [$block getRows] {
  lappend port_rows [list $row [$row getBBox]]
}
set port_site [[[lindex $port_rows 0 0] getSite] getWidth]
set port_taken [dict create]
proc take {box} {
  set index 0
  foreach entry $::port_rows {
    set row_box [lindex $entry 1]
    if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin] && [$box xMin] < [$row_box xMax] && [$box xMax] > [$row_box xMin]} {
      dict lappend ::port_taken $index [list [$box xMin] [$box xMax]]
    }
    incr index
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
    take [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  take [$blockage getBBox]
}

# Return the free stretches of a row as {x0 x1} pairs
proc free_spans {index} {
  set row_box [lindex $::port_rows $index 1]
  set spans {}
  set start [$row_box xMin]
  set used [expr {[dict exists $::port_taken $index] ? [lsort -integer -index 0 [dict get $::port_taken $index]] : {}}]
  foreach span $used {
    lassign $span x0 x1
    if {$x0 > $start} {
      lappend spans [list $start $x0]
    }
    set start [expr {max($start, $x1)}]
  }
  if {$start < [$row_box xMax]} {
    lappend spans [list $start [$row_box xMax]]
  }
  return $spans
}

# Place cells side by side, in the given order from west to east, in the free row space whose lower
# left corner lies nearest to a point, and fix them there
proc place_series {cells x y} {
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set best {}
  set index 0
  foreach entry $::port_rows {
    lassign $entry row row_box
    set dy [expr {abs([$row_box yMin] - $y)}]
    if {$dy <= $::port_reach} {
      foreach span [free_spans $index] {
        lassign $span x0 x1
        set origin [$row_box xMin]
        set low [expr {$origin + (($x0 - $origin + $::port_site - 1) / $::port_site) * $::port_site}]
        set high [expr {$origin + (($x1 - $width - $origin) / $::port_site) * $::port_site}]
        if {$high < $low} {
          continue
        }
        set at [expr {min(max($x, $low), $high)}]
        set at [expr {$origin + (($at - $origin) / $::port_site) * $::port_site}]
        set at [expr {max($at, $low)}]
        set cost [expr {$dy + abs($at - $x)}]
        if {[llength $best] == 0 || $cost < [lindex $best 0]} {
          set best [list $cost $index $at]
        }
      }
    }
    incr index
  }
  if {[llength $best] == 0} {
    error "no room for [lmap inst $cells {$inst getName}] near [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
  }
  lassign $best cost index at
  lassign [lindex $::port_rows $index] row row_box
  set orient [expr {[$row getOrient] eq "R0" ? "R0" : "MX"}]
  foreach inst $cells {
    $inst setOrient $orient
    $inst setLocation $at [$row_box yMin]
    $inst setPlacementStatus FIRM
    set next [expr {$at + [[$inst getMaster] getWidth]}]
    dict lappend ::port_taken $index [list $at $next]
    set at $next
  }
}

# Return the point at which a port's cells start: the core's edge beside the pin, less half the first cell
proc start_point {bterm first} {
  set core [[ord::get_db_block] getCoreArea]
  lassign [pin_centre $bterm] x y
  set x [expr {$x - [[$first getMaster] getWidth] / 2}]
  set y [expr {$y - [[$first getMaster] getHeight] / 2}]
  return [list [expr {min(max($x, [$core xMin]), [$core xMax])}] [expr {min(max($y, [$core yMin]), [$core yMax])}]]
}

# Return the given number of hold delay cells for a port, each {master name}
proc hold_delays {port count} {
  set cells {}
  for {set index 1} {$index <= $count} {incr index} {
    lappend cells [list $::env(PORT_HOLD_CELL) "port_[name_part $port]_hold_$index"]
  }
  return $cells
}

proc name_part {port} {
  return [string map {[ _ ] {}} $port]
}

# Buffer and delay the timed inputs before their loads, and put the first register behind them
set port_registers [dict create]
set port_cells {}
foreach bterm [edge_ports $::env(PORT_TIMED_INPUTS)] {
  set port [$bterm getName]
  set net [$bterm getNet]
  set loads [input_loads $net]
  set cells [concat [list [list $::env(PORT_BUFFER) "port_[name_part $port]_buffer"]] \
    [hold_delays $port $::env(PORT_HOLD_CELLS)]]
  set series [insert_series $net $loads $cells]
  set group $series
  if {[llength $loads] == 1 && [is_register [[lindex $loads 0] getInst]]} {
    set register [[lindex $loads 0] getInst]
    dict set port_registers $port $register
    lappend group $register
  }
  place_series $group {*}[start_point $bterm [lindex $group 0]]
  lappend port_cells $port $series
}

# Delay and buffer the outputs after their last register, which stands behind the cells. The other
# outputs take the buffer alone.
set other_outputs [lmap port [get_ports $::env(PORT_OTHER_OUTPUTS)] {get_name $port}]
foreach bterm [edge_ports [concat $::env(PORT_TIMED_OUTPUTS) $::env(PORT_OTHER_OUTPUTS)]] {
  set port [$bterm getName]
  set net [$bterm getNet]
  set register ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [is_register [$iterm getInst]]} {
      set register [$iterm getInst]
    }
  }
  if {$register eq ""} {
    error "no register drives the output $port"
  }
  set data [odb::dbNet_create $block "port_[name_part $port]_data"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $data
  }
  set buffer [odb::dbInst_create $block [$db findMaster $::env(PORT_BUFFER)] "port_[name_part $port]_buffer"]
  [$buffer findITerm A] connect $data
  [$buffer findITerm X] connect $net
  set cells [hold_delays $port [expr {$port in $other_outputs ? 0 : $::env(PORT_OUTPUT_HOLD_CELLS)}]]
  set series [concat [list $buffer] [lreverse [insert_series $data [list [$buffer findITerm A]] $cells]]]
  dict set port_registers $port $register
  place_series [concat $series [list $register]] {*}[start_point $bterm $buffer]
  lappend port_cells $port $series
}

# Buffer the other switching inputs at their pins
set other_cells {}
foreach bterm [edge_ports $::env(PORT_OTHER_INPUTS)] {
  set port [$bterm getName]
  set net [$bterm getNet]
  set loads [input_loads $net]
  set series [insert_series $net $loads [list [list $::env(PORT_BUFFER) "port_[name_part $port]_buffer"]]]
  place_series $series {*}[start_point $bterm [lindex $series 0]]
  lappend other_cells $port [lindex $series 0]
}

# Give each clock port a root buffer at the pin, under which the tree builder grows the tree. The tree
# builder places a root of its own at the centre of the cells that it drives, which stood 106 to 413 um
# inside the core, and where it stood far in, every sink of clk came up to 0.2 ns later.
foreach bterm [edge_ports $::env(PORT_CLOCKS)] {
  set port [$bterm getName]
  set net [$bterm getNet]
  set series [insert_series $net [input_loads $net] [list [list $::env(CTS_ROOT_BUF) "port_${port}_root"]]]
  place_series $series {*}[start_point $bterm [lindex $series 0]]
  lappend other_cells $port [lindex $series 0]
}
global_connect

# Place beside each of these pins the registers that it reaches in this mode and that have no place yet
set near_registers [dict create]
foreach port $::env(PORT_NEAR_PINS) {
  set bterm [$block findBTerm $port]
  set registers {}
  foreach path [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $path endpoint]]]
    if {[is_register $inst] && [$inst getPlacementStatus] ni {FIRM LOCKED} && $inst ni $registers} {
      lappend registers $inst
    }
  }
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $registers] {
    lassign [start_point $bterm $inst] x y
    place_series [list $inst] $x $y
  }
  dict set near_registers $port $registers
}

# Report each register's distance from its pin, centre to pin along x and y, and stop on one beyond reach
set report [open $::env(REPORTS_DIR)/ports.rpt w]
puts $report [format "%-16s %-48s %8s %8s %8s  %s" port register x y distance cells]
set beyond 0
set rows_out {}
dict for {port register} $port_registers {
  lappend rows_out [list $port $register [dict get $port_cells $port]]
}
dict for {port registers} $near_registers {
  foreach register $registers {
    lappend rows_out [list $port $register {}]
  }
}
foreach entry $rows_out {
  lassign $entry port register series
  lassign [pin_centre [$block findBTerm $port]] px py
  set box [$register getBBox]
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  set distance [expr {abs($cx - $px) + abs($cy - $py)}]
  if {$distance > $port_reach} {
    incr beyond
  }
  puts $report [format "%-16s %-48s %8.2f %8.2f %8.2f  %s" $port [$register getName] [ord::dbu_to_microns $cx] \
    [ord::dbu_to_microns $cy] [ord::dbu_to_microns $distance] [join [lmap inst $series {[$inst getMaster] getName}] " "]]
}
close $report
puts "ports: [dict size $port_registers] port registers and [llength [concat {*}[dict values $near_registers]]] registers beside pins placed, [llength [concat {*}[dict values $port_cells]]] cells between pin and register"
if {$beyond > 0} {
  error "$beyond port registers lie more than $::env(PORT_REGISTER_REACH) um from their pins"
}

# Keep the cells between pin and register, the nets that join them and the registers as they are,
# and the buffers of the other inputs and clocks with their pin nets.
# Called once the chains and the reset trees are built, since a connection to a held cell is refused.
# Hold the nets of the gates between a timed input's last cell and its registers, up to three gates
# deep. Repair otherwise buffered them, and the port's path then took cells that its plan lacks.
proc hold_input_cone {net} {
  set nets [list $net]
  for {set level 0} {$level < 3 && [llength $nets] > 0} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [is_register $inst] || [[$inst getMaster] isBlock]} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL" && ![[$output getNet] isDoNotTouch]} {
            [$output getNet] setDoNotTouch 1
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
}

proc hold_port_structure {} {
  foreach {port series} $::port_cells {
    foreach inst $series {
      $inst setDoNotTouch 1
      [[$inst findITerm A] getNet] setDoNotTouch 1
      [[$inst findITerm X] getNet] setDoNotTouch 1
    }
    if {[[$::block findBTerm $port] getIoType] eq "INPUT"} {
      hold_input_cone [[[lindex $series end] findITerm X] getNet]
    }
  }
  foreach register [dict values $::port_registers] {
    $register setDoNotTouch 1
  }
  foreach {port buffer} $::other_cells {
    $buffer setDoNotTouch 1
    [[$buffer findITerm A] getNet] setDoNotTouch 1
  }
}
