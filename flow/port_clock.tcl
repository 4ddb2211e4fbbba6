# Port clock feeds

# The tree builder's tree changes with every netlist, and with it the clock arrival at the port
# registers, which every port arc of the timing models counts from. Each group of port registers
# therefore takes its clock from a feed of fixed cells at fixed places, cut from the built tree at the
# group's branch root: the clock column's net for the free branch, a root gate's output for a gated
# branch. The feed's delay is set to the tree's mean insertion (doc/specification.rst, Clock at the
# port registers), and repair never touches it.

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

# Read the port registers that placement fixed, with their ports
set port_feed_registers {}
set file [open $::env(REPORTS_DIR)/ports.rpt]
gets $file
while {[gets $file line] >= 0} {
  set port [lindex $line 0]
  set name [lindex $line 1]
  foreach pattern $::env(PORT_CLOCK_PORTS) {
    if {[string match $pattern $port]} {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "port register $name of $port is not in the layout"
      }
      if {[[$inst findITerm CLK] getNet] ne "NULL"} {
        lappend port_feed_registers [list $port $inst]
      }
      break
    }
  }
}
close $file

# Return the net at the root of a register's branch: the first net up its clock path that a clock
# gate or the clock port's root buffer drives
proc branch_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "no driver on the clock net [$net getName] of [$inst getName]"
    }
    set master [[$driver getMaster] getName]
    if {$master eq $::env(CLOCK_GATE_CELL) || [string match "port_*_root" [$driver getName]]} {
      return $net
    }
    if {![string match "sg13g2_buf_*" $master] && ![string match "sg13g2_inv_*" $master]} {
      error "clock path of [$inst getName] passes [$driver getName] ($master)"
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Return the registers below a clock net, through buffers and inverters
proc branch_sinks {net} {
  set sinks {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match "sg13g2_buf_*" $master] || [string match "sg13g2_inv_*" $master]} {
        lappend queue [[$inst findITerm X] getNet]
      } elseif {[$iterm getMTerm] eq [[$inst getMaster] findMTerm CLK] && [$inst findITerm SCD] ne "NULL"} {
        lappend sinks $inst
      } else {
        error "the clock net [$net getName] reaches [$inst getName] ($master), which a feed can't take"
      }
    }
  }
  return $sinks
}

# Group the registers by branch root and by the edge that they stand on. A root is free when the
# clock port's root buffer drives it and gated when a clock gate does.
set groups [dict create]
set group_roots [dict create]
foreach entry $port_feed_registers {
  lassign $entry port inst
  set root [branch_root $inst]
  set kind gated
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal] && [string match "port_*_root" [[$iterm getInst] getName]]} {
      set kind free
    }
  }
  set side [expr {[string match "scan_*" $port] ? "south" : "west"}]
  set key "[$root getId] $kind $side"
  dict lappend groups $key $inst
  dict set group_roots $key $root
}

# Make a cell on a net at a place, held where it stands once legalized
proc feed_cell {master name input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_out]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set group_ports [dict create]

# A gated group's feed runs from the free root through its gate, which then drives the whole branch,
# so the gate's own clock is fixed too. The branch's other registers join the group.
set free_root ""
dict for {key registers} $groups {
  if {[lindex $key 1] eq "free"} {
    set free_root [dict get $group_roots $key]
  }
}
if {$free_root eq ""} {
  error "no port register on the free branch"
}
dict for {key registers} $groups {
  lassign $key root_id kind side
  if {$kind ne "gated"} {
    continue
  }
  set root [dict get $group_roots $key]
  dict set group_ports $key $registers
  dict set groups $key [lsort -unique [concat $registers [branch_sinks $root]]]
}

# Build each group's feed: delay cells and buffers in series beside the branch root's driver, a trunk
# of buffers to the group where it lies far away, and one leaf buffer for each run of registers
set feed_cells {}
set feed_registers [dict create]
set old_nets {}
set index 0
dict for {key registers} $groups {
  lassign $key root_id kind side
  set root [dict get $group_roots $key]
  set root_name [$root getName]
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [centre [$iterm getInst]] root_x root_y
    }
  }

  # Order the registers along their edge, the port registers apart from the rest of a gated branch,
  # so that no leaf's load depends on where placement put the rest, and find their centre
  set sets [list [expr {[dict exists $group_ports $key] ? [dict get $group_ports $key] : $registers}]]
  if {[dict exists $group_ports $key]} {
    lappend sets [lmap inst $registers {if {$inst in [lindex $sets 0]} continue; set inst}]
  }
  set ordered_sets {}
  set ordered {}
  foreach members $sets {
    set entries {}
    foreach inst $members {
      lassign [centre $inst] x y
      lappend entries [list [expr {$side eq "west" ? $y : $x}] $inst $x $y]
    }
    lappend ordered_sets [lsort -real -index 0 $entries]
    lappend ordered {*}[lindex $ordered_sets end]
  }
  set xs [lmap entry [lindex $ordered_sets 0] {lindex $entry 2}]
  set ys [lmap entry [lindex $ordered_sets 0] {lindex $entry 3}]
  set group_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set group_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

  # Delay beside the root, from the free root. A gated feed ends the delay on its gate's clock input
  # and goes on from the gate's output.
  set net $free_root
  set x [expr {$root_x + $::env(PORT_CLOCK_STEP)}]
  set series {}
  foreach {master count} [dict get $::env(PORT_CLOCK_DELAY) "$kind $side"] {
    for {set n 0} {$n < $count} {incr n} {
      set inst [feed_cell $master "port_clock_${index}_delay_[llength $series]" $net $x $root_y]
      lappend series $inst
      set net [[$inst findITerm X] getNet]
      set x [expr {$x + $::env(PORT_CLOCK_STEP)}]
    }
  }
  if {$kind eq "gated"} {
    foreach iterm [$root getITerms] {
      if {[$iterm isOutputSignal]} {
        set gate [$iterm getInst]
      }
    }
    set held [$gate isDoNotTouch]
    $gate setDoNotTouch 0
    set clock_pin [$gate findITerm CLK]
    lappend old_nets [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $net
    $gate setDoNotTouch $held
    set net [odb::dbNet_create $block "port_clock_${index}_gated"]
    set gated_pin [$gate findITerm GCLK]
    lappend old_nets [$gated_pin getNet]
    set gate_held [$gate isDoNotTouch]
    $gate setDoNotTouch 0
    $gated_pin disconnect
    $gated_pin connect $net
    $gate setDoNotTouch $gate_held
  }

  # Give the rest of a gated branch a buffer of its own beside the gate, so that the gate's load stays
  # the same wherever placement put that rest
  set sources [list $net]
  if {[llength $ordered_sets] > 1} {
    set rest [feed_cell $::env(PORT_CLOCK_TRUNK_CELL) "port_clock_${index}_rest" $net $x $root_y]
    lappend series $rest
    lappend sources [[$rest findITerm X] getNet]
  }

  # Trunk toward the port registers, one buffer each trunk step
  set distance [expr {abs($group_x - $x) + abs($group_y - $root_y)}]
  set steps [expr {int(ceil($distance / $::env(PORT_CLOCK_TRUNK_STEP)))}]
  for {set n 1} {$n <= $steps} {incr n} {
    set tx [expr {$x + ($group_x - $x) * $n / double($steps)}]
    set ty [expr {$root_y + ($group_y - $root_y) * $n / double($steps)}]
    set inst [feed_cell $::env(PORT_CLOCK_TRUNK_CELL) "port_clock_${index}_trunk_$n" $net $tx $ty]
    lappend series $inst
    set net [[$inst findITerm X] getNet]
  }
  lset sources 0 $net

  # Cut each set of registers into the fewest even runs of at most the leaf size, one leaf buffer each
  # at the run's centre, the port registers' leaves on the trunk and the rest's on its own buffer
  set size $::env(PORT_CLOCK_LEAF_SIZE)
  set runs {}
  set leaf_sources {}
  foreach entries $ordered_sets source $sources {
    set count [llength $entries]
    set leaves [expr {($count + $size - 1) / $size}]
    if {$leaves > $size} {
      error "feed $index: $leaves leaves on one buffer, more than $size"
    }
    for {set leaf_index 0} {$leaf_index < $leaves} {incr leaf_index} {
      lappend runs [lrange $entries [expr {$leaf_index * $count / $leaves}] [expr {($leaf_index + 1) * $count / $leaves - 1}]]
      lappend leaf_sources $source
    }
  }
  set leaf_index 0
  foreach run $runs {
    set lx [expr {[tcl::mathop::+ {*}[lmap entry $run {lindex $entry 2}]] / [llength $run]}]
    set ly [expr {[tcl::mathop::+ {*}[lmap entry $run {lindex $entry 3}]] / [llength $run]}]
    set leaf [feed_cell $::env(PORT_CLOCK_LEAF_CELL) "port_clock_${index}_leaf_$leaf_index" [lindex $leaf_sources $leaf_index] \
      [expr {$lx + ($side eq "west" ? $::env(PORT_CLOCK_STEP) : 0)}] [expr {$ly + ($side eq "south" ? $::env(PORT_CLOCK_STEP) : 0)}]]
    lappend series $leaf
    incr leaf_index
    foreach entry $run {
      # The port registers are held, so lift the hold for the move of their clock pin alone
      set register [lindex $entry 1]
      set held [$register isDoNotTouch]
      $register setDoNotTouch 0
      set clock_pin [$register findITerm CLK]
      lappend old_nets [$clock_pin getNet]
      $clock_pin disconnect
      $clock_pin connect [[$leaf findITerm X] getNet]
      $register setDoNotTouch $held
    }
  }
  puts [format "port clock: feed %d from %s (%s), %d registers on the %s edge, %d cells" $index $root_name \
    $kind [llength $registers] $side [llength $series]]
  lappend feed_cells {*}$series
  dict set feed_registers $index [lindex $sets 0]
  incr index
}

# Remove the tree buffers that the port registers leave without loads, up to the branch roots
set removed 0
set nets [lsort -unique $old_nets]
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && $driver eq ""} {
      odb::dbNet_destroy $net
      continue
    }
    if {$loads > 0 || $driver eq "" || [[$driver getMaster] getName] eq $::env(CLOCK_GATE_CELL)
        || [string match "port_*" [$driver getName]] || [$driver isDoNotTouch]} {
      continue
    }
    lappend next [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
  }
  set nets [lsort -unique $next]
}
puts "port clock: $removed tree buffers left without loads removed"

# Legalize the feeds, then hold them and their nets
detailed_placement
foreach inst $feed_cells {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  [[$inst findITerm X] getNet] setDoNotTouch 1
}

# Report the clock arrival at each feed's port registers against the mean over every other register,
# late at the slow corner and early at the fast one, on the placement's wire estimate
estimate_parasitics -placement
dict for {index registers} $feed_registers {
  set late {}
  set early {}
  foreach inst $registers {
    set pin [sta::db_to_sta_pin [$inst findITerm CLK]]
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  puts [format "port clock: feed %d, slow %.3f to %.3f ns, fast %.3f to %.3f ns" $index \
    [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
}
set fed [concat {*}[dict values $groups]]
set late {}
set early {}
foreach pin [get_pins -hierarchical */CLK] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {$inst in $fed || [[$inst getMaster] getName] eq $::env(CLOCK_GATE_CELL) || ![get_property $pin is_register_clock]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {abs($arrival) > 1e6 || [lsearch -exact [get_property $pin clocks] tck] >= 0} {
    continue
  }
  lappend late $arrival
  lappend early [get_property $pin arrival_min_rise]
}
puts [format "port clock: other registers, slow mean %.3f ns (%.3f to %.3f), fast mean %.3f ns" \
  [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
  [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]]
