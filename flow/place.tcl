# Placement

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set scan_map [dict create {*}$::env(SCAN_CELL_MAP)]
set scan_masters [dict values $scan_map]

# Find the registers of the scan clock that have a scan twin.
# The database's names keep the escapes of brackets inside bus-like names, and the timer's names drop
# them. A register made anew under the timer's name no longer matches its nets in the parasitics.
proc scan_candidates {masters} {
  set names {}
  foreach register [all_registers -rise_clock $::env(SCAN_CLOCK) -edge_triggered -cells] {
    if {[get_property $register ref_name] in $masters} {
      lappend names [[sta::sta_to_db_inst $register] getName]
    }
  }
  return $names
}

# Swap each register for its scan twin, keeping its name and nets, with the scan enable on SCE.
# The twin has two more pins, so the instance is made anew rather than given a new master.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach name [scan_candidates [dict keys $scan_map]] {
  set inst [$block findInst $name]
  set twin [$db findMaster [dict get $scan_map [[$inst getMaster] getName]]]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  incr swapped
}
global_connect
puts "scan: $swapped registers swapped for scan cells"
set core [$block getCoreArea]

# Place the root-level clock gates in a column beside the clock port, one row each, nearest rows first.
# Each gated branch then starts at the root as the free branch does, so the tree builder balances
# branches of one shape. Placed at their sinks, a gate would be a leaf of the free tree and add a
# whole tree level to its branch.
set clock_port [$block findBTerm $::env(SCAN_CLOCK)]
set clock_net [$clock_port getNet]
set root_gates {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] ne $::env(CLOCK_GATE_CELL) || [[$iterm getMTerm] getName] ne "CLK"} {
    continue
  }
  foreach pattern $::env(ROOT_CLOCK_GATES) {
    if {[string match $pattern [$inst getName]]} {
      lappend root_gates $inst
      break
    }
  }
}
set root_gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $root_gates]
if {[llength $root_gates] != [llength $::env(ROOT_CLOCK_GATES)]} {
  error "found [llength $root_gates] of the [llength $::env(ROOT_CLOCK_GATES)] root-level clock gates on the clock port $::env(SCAN_CLOCK)"
}

# Put the free branch behind a buffer of its own in the same column, so that the clock root drives the
# column alone. With the free branch's sinks beside the gates on the root's net, the tree builder put a
# buffer at the centre of them all, up to 510 um inside the core, and fed the gates back from there.
set free_root [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_ROOT_BUF)] clock_free_root]
set free_net [odb::dbNet_create $block clock_free_branch]
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ni $root_gates} {
    $iterm disconnect
    $iterm connect $free_net
  }
}
[$free_root findITerm A] connect $clock_net
[$free_root findITerm X] connect $free_net

# Take the column's rows nearest the clock port first
set port_box [$clock_port getBBox]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set rows [lsort -command {apply {{a b} {
  set ya [[$a getBBox] yMin]
  set yb [[$b getBBox] yMin]
  expr {$ya < $yb ? -1 : $ya > $yb}
}}} [$block getRows]]
set row_order {}
foreach row $rows {
  set box [$row getBBox]
  if {[$box xMin] == [$core xMin]} {
    lappend row_order [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $port_y)}] $row]
  }
}
set row_order [lsort -integer -index 0 $row_order]
set gate_x [expr {[$core xMin] + [ord::microns_to_dbu $::env(ROOT_GATE_OFFSET)]}]
set site_step [[[lindex $rows 0] getSite] getWidth]
set gate_x [expr {$gate_x - $gate_x % $site_step}]
foreach gate [concat $root_gates [list $free_root]] entry [lrange $row_order 0 [llength $root_gates]] {
  set row [lindex $entry 1]
  set orient [expr {[$row getOrient] eq "R0" ? "R0" : "MX"}]
  $gate setOrient $orient
  $gate setLocation $gate_x [[$row getBBox] yMin]
  $gate setPlacementStatus FIRM
  puts "clock gate: [$gate getName] at [format %.2f [ord::dbu_to_microns $gate_x]] [format %.2f [ord::dbu_to_microns [[$row getBBox] yMin]]] $orient"
}

# Build the port structure and fix its cells at the pins
source [file join [file dirname [info script]] ports.tcl]

# Keep the free branch's buffer, which the tree builder would otherwise replace with a tree of its own
$free_root setDoNotTouch 1

# Place once for wire length alone, to stitch the chains by location
global_placement -skip_io -density $::env(PLACE_DENSITY)

# Take each chain's ends from the registers at its scan pins
set chains $::env(SCAN_CHAINS)
set ends [dict create]
set candidates [scan_candidates $scan_masters]
for {set chain 0} {$chain < $chains} {incr chain} {
  foreach {side port} [list first "scan_in\[$chain\]" last "scan_out\[$chain\]"] {
    if {![dict exists $port_registers $port]} {
      error "no register at $port"
    }
    set name [[dict get $port_registers $port] getName]
    set candidates [lsearch -all -inline -not -exact $candidates $name]
    dict set ends $chain $side $name
  }
}

# Order the other scan registers along a serpentine of horizontal bands and cut it into equal chains.
# Registers at one x, such as the port registers in their column, follow each other from south to north.
set band [ord::microns_to_dbu $::env(SCAN_BAND)]
set ordered {}
foreach name $candidates {
  set box [[$block findInst $name] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set row [expr {($y - [$core yMin]) / $band}]
  set along [expr {$row % 2 == 0 ? $x : -$x}]
  lappend ordered [list $row $along $name $y]
}
set ordered [lsort -integer -index 3 $ordered]
set ordered [lsort -integer -index 1 $ordered]
set ordered [lsort -integer -index 0 $ordered]
set total [llength $ordered]
set chain_lists {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set length [expr {$total / $chains + ($chain < $total % $chains ? 1 : 0)}]
  set members [list [dict get $ends $chain first]]
  foreach entry [lrange $ordered $start [expr {$start + $length - 1}]] {
    lappend members [lindex $entry 2]
  }
  lappend members [dict get $ends $chain last]
  set start [expr {$start + $length}]
  lappend chain_lists $members
}

# Return the net on a register's Q, making one where Q is unused
proc q_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_q_[$inst getId]"]
    $iterm connect $net
  }
  return $net
}

# Stitch each chain from the net at its head's D, which the scan_in pin drives through the port
# structure, to its tail, which drives scan_out
set chain 0
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
foreach members $chain_lists {
  set previous [[[$block findInst [lindex $members 0]] findITerm D] getNet]
  foreach name $members {
    set inst [$block findInst $name]
    [$inst findITerm SCD] connect $previous
    set previous [q_net $inst]
  }
  puts $report "chain $chain length [llength $members] first [lindex $members 0] last [lindex $members end]"
  foreach name $members {
    puts $report "  $name"
  }
  incr chain
}
close $report

set lengths {}
foreach members $chain_lists {
  lappend lengths [llength $members]
}
puts "scan: $chains chains of [join $lengths {, }] registers"

# Split loads {pin x y} into groups of at most size, halving along the wider side each time.
# The first half takes a whole number of groups, so that all groups but one are full.
proc split_loads {loads size} {
  set count [llength $loads]
  if {$count <= $size} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set loads [lsort -real -index $axis $loads]
  set groups [expr {($count + $size - 1) / $size}]
  set first [expr {($groups / 2) * $size}]
  return [concat [split_loads [lrange $loads 0 [expr {$first - 1}]] $size] \
    [split_loads [lrange $loads $first end] $size]]
}

# Build a balanced tree under a net, one level of buffers at a time from the loads up.
# Leaves get the first buffer cell and the levels above the second.
proc build_buffer_tree {net tag} {
  lassign $::env(FANOUT_TREE_BUFFERS) leaf_cell trunk_cell
  set size $::env(FANOUT_TREE_SIZE)
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set level 0
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        lappend loads [list [sta::db_to_sta_pin $iterm] $x $y]
      }
    }
    if {[llength $loads] <= $size} {
      break
    }
    set cell [expr {$level == 0 ? $leaf_cell : $trunk_cell}]
    set index 0
    foreach group [split_loads $loads $size] {
      set pins [lmap load $group {lindex $load 0}]
      set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
      insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
        -buffer_name "${tag}_tree_${level}_${index}" -net_name "${tag}_tree_${level}_${index}"
      incr index
    }
    puts "tree: [$net getName] level $level, $index buffers"
    incr level
  }
  return $level
}

# Keep a tree from later repairs, which would take its buffers out and chain the loads again, or
# size its buffers down for area and unbalance it.
proc hold_tree {net tag} {
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match "${tag}_tree_*" [$inst getName]]} {
      $inst setDoNotTouch 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          hold_tree [$output getNet] $tag
        }
      }
    }
  }
}

# Give the asynchronous resets balanced buffer trees.
# Repair buffers a wide net as a chain, on which the core reset reached its last registers 4.5 ns late.
set tree_nets {}
foreach net [$block getNets] {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in $::env(FANOUT_TREE_PINS)} {
      incr loads
    }
  }
  if {$loads >= $::env(FANOUT_TREE_MIN)} {
    lappend tree_nets $net
    puts "tree: [$net getName], $loads register pins"
  }
}
set index 0
foreach net $tree_nets {
  set levels [build_buffer_tree $net "fanout$index"]
  hold_tree $net "fanout$index"
  # Leave the root net to repair. The synchronizers stand at the reset pins, up to 3 mm from the top
  # of their trees, and that wire needs buffers.
  $net setDoNotTouch 0
  puts "tree: [$net getName], $levels levels"
  incr index
}

# Hold the port structure now that the chains and reset trees reach its registers
hold_port_structure

# Place for timing and routes with the chains in place
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# Add the spare cells where the logic lies
source [file join [file dirname [info script]] spares.tcl]

# Repair slew, load and fanout
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH) -cap_margin $::env(CAP_MARGIN) -slew_margin $::env(SLEW_MARGIN)

# Repair setup on the placement where a level asks for it, so that the clock tree starts from paths
# that meet their period with ideal clocks
if {$::env(PLACE_SETUP_MARGIN) ne ""} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN)
}

# Legalize the placement
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage place
save_stage place
write_verilog $::env(RESULTS_DIR)/place.v
