# Clock tree

source [file join [file dirname [info script]] setup.tcl]

# Find the spaces between the small macros of the stack, sorted from south to north.
# A macro blocks every vertical signal layer, so a wire between two of these spaces runs round the
# stack's west end. The tree builder's estimate doesn't see that detour.
set block [ord::get_db_block]
set stack {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(SMALL_MACRO)} {
    lappend stack [$inst getBBox]
  }
}
set stack [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $stack]
set stack_x [tcl::mathfunc::min {*}[lmap box $stack {$box xMin}]]
set spaces {}
foreach lower [lrange $stack 0 end-1] upper [lrange $stack 1 end] {
  lappend spaces [list [$lower yMax] [$upper yMin]]
}

# Find the clock nets that reach sinks: the net behind the clock port's root buffer and every clock
# gate's output
set clock_port_net [[$block findBTerm $::env(SCAN_CLOCK)] getNet]
foreach iterm [$clock_port_net getITerms] {
  set clock_port_net [[[$iterm getInst] findITerm X] getNet]
}
set clock_nets [list $clock_port_net]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(CLOCK_GATE_CELL)} {
    lappend clock_nets [[$inst findITerm GCLK] getNet]
  }
}

# Move the local clock gates that stand inside the stack to its west edge, where the entries are
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(CLOCK_GATE_CELL)} {
    continue
  }
  set box [$inst getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] >= $stack_x && $y > [lindex $spaces 0 0] && $y < [lindex $spaces end 1]} {
    $inst setLocation [expr {$stack_x - [ord::microns_to_dbu [expr {2 * $::env(STACK_ENTRY_OFFSET)}]]}] [$box yMin]
    puts "clock gate: [$inst getName] moved to the stack's west edge"
  }
}

# Feed each space from its west end: one buffer a space and clock net, at the stack's west edge,
# drives that net's sinks in the space. The tree builder grows the tree below it and reaches it
# from the west.
set entry_x [expr {$stack_x - [ord::microns_to_dbu $::env(STACK_ENTRY_OFFSET)]}]
set entries 0
set free_net [[[$block findInst clock_free_root] findITerm X] getNet]
set entry_nets $clock_nets
if {$::env(FREE_BRANCH_ENTRIES)} {
  set entry_nets [concat [list $free_net] $clock_nets]
}
foreach net $entry_nets {
  set by_space [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x < $stack_x} {
      continue
    }
    set index 0
    foreach space $spaces {
      if {$y >= [lindex $space 0] && $y <= [lindex $space 1]} {
        dict lappend by_space $index [sta::db_to_sta_pin $iterm]
      }
      incr index
    }
  }
  dict for {index pins} $by_space {
    set y [expr {([lindex $spaces $index 0] + [lindex $spaces $index 1]) / 2}]
    set buffer [insert_buffer -buffer_cell $::env(STACK_ENTRY_CELL) -load_pins $pins \
      -location [list [ord::dbu_to_microns $entry_x] [ord::dbu_to_microns $y]] \
      -buffer_name "clock_entry_$entries" -net_name "clock_entry_$entries"]
    set_dont_touch $buffer
    puts [format "clock entry: %s drives %d sinks of %s in the space at %.1f um" [get_full_name $buffer] \
      [llength $pins] [$net getName] [ord::dbu_to_microns $y]]
    incr entries
  }
}

# Feed the bank channels from their west ends too, where a level asks for it. A bank blocks every
# vertical signal layer, so a tree buffer south of a block of banks reaches the channel round the
# block's west end or through the gap between the bank columns.
if {$::env(BANK_CHANNEL_ENTRIES)} {
  set west_banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(FIFO_MACRO)} {
      lappend west_banks [$inst getBBox]
    }
  }
  set bank_x [tcl::mathfunc::min {*}[lmap box $west_banks {$box xMin}]]
  set west_banks [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} \
    [lmap box $west_banks {if {[$box xMin] == $bank_x} {set box} else continue}]]
  set channels {}
  foreach {lower upper} $west_banks {
    lappend channels [list [$lower yMax] [$upper yMin]]
  }
  set channel_entry_x [expr {$bank_x - [ord::microns_to_dbu $::env(STACK_ENTRY_OFFSET)]}]
  set channel_entries 0
  foreach net $entry_nets {
    set by_channel [dict create]
    set driver_channel -1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set box [[$iterm getInst] getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set index 0
        foreach channel $channels {
          if {[$box xMin] >= $bank_x && $y >= [lindex $channel 0] && $y <= [lindex $channel 1]} {
            set driver_channel $index
          }
          incr index
        }
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$x < $bank_x} {
        continue
      }
      set index 0
      foreach channel $channels {
        if {$y >= [lindex $channel 0] && $y <= [lindex $channel 1]} {
          dict lappend by_channel $index [sta::db_to_sta_pin $iterm]
        }
        incr index
      }
    }
    dict for {index pins} $by_channel {
      # A local gate in the channel drives its own sinks there
      if {$index == $driver_channel} {
        continue
      }
      set y [expr {([lindex $channels $index 0] + [lindex $channels $index 1]) / 2}]
      set buffer [insert_buffer -buffer_cell $::env(STACK_ENTRY_CELL) -load_pins $pins \
        -location [list [ord::dbu_to_microns $channel_entry_x] [ord::dbu_to_microns $y]] \
        -buffer_name "clock_channel_entry_$channel_entries" -net_name "clock_channel_entry_$channel_entries"]
      set_dont_touch $buffer
      puts [format "clock entry: %s drives %d sinks of %s in the bank channel at %.1f um" [get_full_name $buffer] \
        [llength $pins] [$net getName] [ord::dbu_to_microns $y]]
      incr channel_entries
    }
  }
}
detailed_placement

# Build the trees of clk and tck.
# Liberty's fanout limit of 8 binds clock nets too, so no leaf cluster may hold more than 8 sinks.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement
set tree_options [list \
  -buf_list $::env(CTS_BUF_LIST) \
  -root_buf $::env(CTS_ROOT_BUF) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -apply_ndr $::env(CTS_APPLY_NDR)]
if {[info exists ::env(CTS_EXTRA_ARGS)]} {
  lappend tree_options {*}$::env(CTS_EXTRA_ARGS)
}
clock_tree_synthesis {*}$tree_options
detailed_placement

# Read the constraints again behind the tree, so that port budgets count from the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Feed the port registers from fixed cells
source [file join [file dirname [info script]] port_clock.tcl]

# Lead the macros that the level schedules ahead of their capture registers
if {$::env(CLOCK_SCHEDULE) ne ""} {
  source [file join [file dirname [info script]] clock_schedule.tcl]
}
report_stage cts_tree

# Record the tree: skew, and each macro's clock against the latest register that captures its data
set file $::env(REPORTS_DIR)/cts.clock.rpt
report_clock_skew -setup > $file
report_clock_skew -hold >> $file
report_check_types -max_fanout -max_slew -violators >> $file
set report [open $file a]
puts $report "\nmacro clock pin, its latency, latency at the capturing register, capturing register"
foreach cell [list $::env(FIFO_MACRO) $::env(SMALL_MACRO)] {
  foreach pin [get_pins -quiet -of_objects [get_cells -filter "ref_name == $cell" *] -filter "is_clock == 1"] {
    set paths [with_output_to_variable text {
      report_checks -from $pin -path_delay max -corner slow -format full_clock_expanded
    }]
    set name [get_full_name $pin]
    set endpoint ""
    regexp {Endpoint: (\S+)} $text -> endpoint
    set launch ""
    set capture ""
    foreach line [split $text "\n"] {
      if {[regexp {^\s*[-0-9.]+\s+([-0-9.]+)\s+\^\s+(\S+)} $line -> time point]} {
        if {$point eq $name && $launch eq ""} {
          set launch $time
        } elseif {$endpoint ne "" && [string first "$endpoint/" $point] == 0 && $launch ne ""} {
          set capture [format %.2f [expr {$time - [get_property [get_clocks clk] period]}]]
        }
      }
    }
    if {$launch ne ""} {
      puts $report [format "%-70s %6s %6s %s" $name $launch $capture $endpoint]
    }
  }
}
close $report

# Repair setup, then hold with a margin that the macros' inputs need at the fast corner
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage cts
save_stage cts
