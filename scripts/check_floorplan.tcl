# Floorplan and scan check

source [file join [file dirname [info script]] .. flow setup.tcl]

# Set the targets
set start_utilization 52.0
set utilization_limit $::env(CORE_UTILIZATION_LIMIT)
set target_aspect 1.4
set aspect_tolerance 0.01
# Outlines fixed at each level's RTL freeze: core width and height, and the die area's window. The
# grade at 125 MHz takes the 6-tap block's.
set fixed_outlines {
  kottayam_str {1708.80 2392.74 4151000 4152100}
  kottayam_str_125 {1708.80 2392.74 4151000 4152100}
  kottayam_str_t8 {1810.56 2536.38 4658300 4659400}
}
set least_channel 80.0
set target_chains 8
set chain_balance_pct 2.0
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set supply_pin_layer TopMetal1
set taps_per_edge 5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {ok text} {
  if {$ok} {
    puts "check_floorplan: pass  $text"
  } else {
    puts "check_floorplan: FAIL  $text"
    incr ::failures
  }
}
proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Check the flow settings
puts "check_floorplan: settings"
if {[dict exists $fixed_outlines $::env(DESIGN_NAME)]} {
  lassign [dict get $fixed_outlines $::env(DESIGN_NAME)] core_width core_height die_area_min die_area_max
  result [expr {$::env(CORE_WIDTH) ne "" && $::env(CORE_HEIGHT) ne ""
                && $::env(CORE_WIDTH) == $core_width && $::env(CORE_HEIGHT) == $core_height}] \
    "core setting $::env(CORE_WIDTH) x $::env(CORE_HEIGHT) um, fixed at $core_width x $core_height"
} else {
  result [expr {$::env(CORE_WIDTH) eq "" && $::env(CORE_HEIGHT) eq ""}] \
    "no core setting for $::env(DESIGN_NAME), whose outline is not fixed yet"
}
result [expr {$::env(MACRO_CHANNEL) >= $least_channel}] "MACRO_CHANNEL is $::env(MACRO_CHANNEL) um, at least $least_channel"
result [expr {$::env(STACK_CHANNEL) >= $least_channel}] "STACK_CHANNEL is $::env(STACK_CHANNEL) um, at least $least_channel"
foreach width $::env(STACK_CHANNELS) {
  result [expr {$width >= $least_channel}] "stack channel of $width um in STACK_CHANNELS, at least $least_channel"
}
result [expr {$::env(SCAN_CHAINS) == $target_chains}] "SCAN_CHAINS is $::env(SCAN_CHAINS), target $target_chains"
result [expr {$::env(MIN_ROUTING_LAYER) eq [lindex $signal_layers 0] && $::env(MAX_ROUTING_LAYER) eq [lindex $signal_layers end]}] \
  "routing layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), target [lindex $signal_layers 0] to [lindex $signal_layers end]"

# Check utilization and outline
puts "check_floorplan: outline and utilization"
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set placed 0
set unplaced 0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
  if {[$inst isPlaced]} {
    incr placed
  } else {
    incr unplaced
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
# The outline was sized for 52% at RTL freeze and is fixed since, so a later netlist may fill
# it further, up to the floorplan's limit.
result [expr {$utilization <= $utilization_limit}] \
  "utilization of the core [format %.1f $utilization]% (cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2), at most $utilization_limit, sized for $start_utilization at freeze"
set die [$block getDieArea]
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
if {[info exists die_area_min]} {
  result [expr {$die_area >= $die_area_min && $die_area <= $die_area_max}] \
    "die [format %.2f [um [$die dx]]] x [format %.2f [um [$die dy]]] um, [format %.0f $die_area] um2, fixed within $die_area_min to $die_area_max"
} else {
  # Check that the floorplan sized the unfixed core by the rule
  set planned ""
  set report [open $::env(REPORTS_DIR)/floorplan.rpt]
  foreach line [split [read $report] "\n"] {
    regexp {^planned utilization +([0-9.]+)%} $line -> planned
  }
  close $report
  result [expr {$planned ne "" && abs($planned - $start_utilization) <= 0.2}] \
    "die [format %.2f [um [$die dx]]] x [format %.2f [um [$die dy]]] um, [format %.0f $die_area] um2, sized by the rule to ${planned}% planned, target $start_utilization"
}
set aspect [expr {double([$core dy]) / [$core dx]}]
result [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] "core [format %.1f [um [$core dx]]] x [format %.1f [um [$core dy]]] um, height over width [format %.3f $aspect]"
result [expr {$unplaced == 0}] "$placed instances placed, $unplaced unplaced"

# Check macro orientation, edges and channels
puts "check_floorplan: macros"
set edge_slack [ord::microns_to_dbu 1.0]
set channel_dbu [ord::microns_to_dbu $least_channel]
foreach macro $macros {
  set name [$macro getName]
  set orient [$macro getOrient]
  result [expr {$orient in {R0 MX}}] "$name is $orient, R0 or MX"
  set box [$macro getBBox]
  set east [$core xMax]
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$other_box xMin] >= [$box xMax] && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      set east [expr {min($east, [$other_box xMin] - [ord::microns_to_dbu $::env(MACRO_GAP)])}]
    }
  }
  result [expr {abs($east - [$box xMax]) <= $edge_slack}] "$name is flush east, with the east edge or its neighbour in the row"

  # Require a channel of free space across the pin edge, the bottom of an R0 macro and the top of an MX one
  set facing_ok 1
  foreach other $macros {
    if {$other eq $macro} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMax] <= [$box xMin] || [$other_box xMin] >= [$box xMax]} {
      continue
    }
    if {$orient eq "R0" && [$other_box yMax] <= [$box yMin] && [$box yMin] - [$other_box yMax] < $channel_dbu} {
      set facing_ok 0
    }
    if {$orient eq "MX" && [$other_box yMin] >= [$box yMax] && [$other_box yMin] - [$box yMax] < $channel_dbu} {
      set facing_ok 0
    }
  }
  if {$orient eq "R0"} {
    set facing_ok [expr {$facing_ok && [$box yMin] - [$core yMin] >= $channel_dbu}]
  } else {
    set facing_ok [expr {$facing_ok && [$core yMax] - [$box yMax] >= $channel_dbu}]
  }
  result $facing_ok "$name has a channel of at least $least_channel um at its pin edge"
}

# Check the keep-outs around macros
puts "check_floorplan: keep-outs"
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
set intruders 0
foreach macro $macros {
  set box [$macro getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach inst $cells {
    set cell_box [$inst getBBox]
    if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
      incr intruders
    }
  }
}
result [expr {$intruders == 0}] "$intruders cells within $::env(MACRO_HALO) um of a macro"
result [expr {[llength [$block getBlockages]] > 0}] "[llength [$block getBlockages]] placement blockages between macros"

# Check pin sides and order
puts "check_floorplan: pins"
proc pin_center {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc bus_bits {pattern} {
  set bits {}
  foreach port [get_ports $pattern] {
    set index -1
    regexp {\[(\d+)\]$} [get_name $port] -> index
    lappend bits [list $index [get_name $port]]
  }
  set names {}
  foreach bit [lsort -integer -decreasing -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}
set die [$block getDieArea]
set clock [pin_center clk]
result [expr {[llength $clock] == 2 && [lindex $clock 0] - [$die xMin] <= $edge_slack}] "clk on the west edge"
set west_order {}
foreach group {in_valid in_config in_carrier* in_i* in_q* clk out_valid out_ready out_midpoint out_carrier* out_i* out_q*} {
  lappend west_order {*}[bus_bits $group]
}
set previous_y [$die yMax]
set order_ok 1
set side_ok 1
foreach name $west_order {
  lassign [pin_center $name] x y
  if {$x eq "" || $x - [$die xMin] > $edge_slack} {
    set side_ok 0
    puts "check_floorplan: $name is not on the west edge"
    continue
  }
  if {$y >= $previous_y} {
    set order_ok 0
    puts "check_floorplan: $name is out of order"
  }
  if {[string match in_* $name] && $y <= [lindex $clock 1]} {
    set side_ok 0
  }
  if {[string match out_* $name] && $y >= [lindex $clock 1]} {
    set side_ok 0
  }
  set previous_y $y
}
result $side_ok "[llength $west_order] stream pins on the west edge, inputs north of clk and results south"
result $order_ok "stream pins in bit order from north to south"
set bank_west [$core xMax]
foreach macro $macros {
  set bank_west [expr {min($bank_west, [[$macro getBBox] xMin])}]
}
set test_ok 1
foreach name [concat tck tms tdi tdo trst_n scan_en [bus_bits scan_in*] [bus_bits scan_out*] test_mode rst_n] {
  lassign [pin_center $name] x y
  if {$x eq "" || $y - [$die yMin] > $edge_slack || $x >= $bank_west} {
    set test_ok 0
    puts "check_floorplan: $name is not on the south edge west of the macros"
  }
}
result $test_ok "test pins and rst_n on the south edge west of the macros"

# Check supply pins and grid layers
puts "check_floorplan: power grid"
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  set north 0
  set south 0
  set wrong_layer 0
  if {$bterm ne "NULL"} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
          incr wrong_layer
        }
        if {[$box yMax] >= [$die yMax]} {
          incr north
        }
        if {[$box yMin] <= [$die yMin]} {
          incr south
        }
      }
    }
  }
  result [expr {$north == $taps_per_edge && $south == $taps_per_edge && $wrong_layer == 0}] \
    "$net_name has $north north and $south south pins on $supply_pin_layer, target $taps_per_edge each"
  set top_metal 0
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
        incr top_metal
      }
    }
  }
  result [expr {$top_metal == 0}] "$net_name has $top_metal shapes on TopMetal2"
}

# Trace each scan chain from scan_in through buffers to scan_out
puts "check_floorplan: scan chains"
set scan_cells [dict values [dict create {*}$::env(SCAN_CELL_MAP)]]
proc passes_data {inst} {
  set cell [lindex [get_lib_cells -quiet [[$inst getMaster] getName]] 0]
  return [expr {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
}
proc next_in_chain {net scan_cells} {
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" && [[$inst getMaster] getName] in $scan_cells} {
        return [list register $inst]
      }
      if {[$iterm isInputSignal] && [passes_data $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return {}
}
set lengths {}
set chained 0
set chains_ok 1
foreach port [bus_bits scan_in*] {
  set net [[$block findBTerm $port] getNet]
  set length 0
  set first ""
  set last ""
  while {1} {
    set step [next_in_chain $net $scan_cells]
    if {[llength $step] == 0} {
      set chains_ok 0
      puts "check_floorplan: chain from $port breaks after $length registers"
      break
    }
    lassign $step kind object
    if {$kind eq "port"} {
      puts "check_floorplan: $port reaches $object through $length registers"
      break
    }
    incr length
    set last [$object getName]
    if {$first eq ""} {
      set first $last
    }
    set net [[$object findITerm Q] getNet]
    if {$net eq "NULL" || $length > 1000000} {
      set chains_ok 0
      break
    }
  }
  lappend lengths $length
  incr chained $length
  if {[string match $::env(SYNC_FIRST_STAGE) $last]} {
    set chains_ok 0
    puts "check_floorplan: chain from $port ends on the synchronizer stage $last"
  }

  # Each chain begins and ends on its own scan end registers, whose tail synthesis names after its port
  set index [string range $port [expr {[string first "\[" $port] + 1}] end-1]
  set first_name [string map {\\ {}} $first]
  set last_name [string map {\\ {}} $last]
  if {![string match "$::env(BLOCK_PREFIX)scan_head_q\\\[$index\\\]*" $first_name]} {
    set chains_ok 0
    puts "check_floorplan: chain from $port begins on $first_name, not on scan_head_q\[$index\]"
  }
  if {![string match "$::env(BLOCK_PREFIX)scan_out\\\[$index\\\]*" $last_name]
      && ![string match "$::env(BLOCK_PREFIX)scan_tail_q\\\[$index\\\]*" $last_name]} {
    set chains_ok 0
    puts "check_floorplan: chain from $port ends on $last_name, not on its scan_out register"
  }
}
set registers 0
foreach register [all_registers -rise_clock $::env(SCAN_CLOCK) -edge_triggered -cells] {
  if {![[[$block findInst [get_name $register]] getMaster] isBlock]} {
    incr registers
  }
}
result $chains_ok "every chain runs from scan_in to scan_out"
result [expr {[llength $lengths] == $target_chains}] "[llength $lengths] chains, target $target_chains"
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {$longest > 0 ? 100.0 * ($longest - $shortest) / $longest : 100.0}]
result [expr {$spread <= $chain_balance_pct}] "chain lengths [join $lengths {, }], spread [format %.2f $spread]%, at most $chain_balance_pct%"
result [expr {$chained == $registers}] "$chained of $registers registers on $::env(SCAN_CLOCK) in the chains"

if {$failures > 0} {
  puts "check_floorplan: FAILED, $failures checks"
  exit 1
}
puts "check_floorplan: PASSED"
