# Metal-only change on the released layout

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] reroute.tcl]

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/metal_eco.rpt w]

proc note {text} {
  puts $::report $text
  puts "metal eco: $text"
}

# Find the one cell whose name, read without escapes, matches
proc find_cell {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "metal eco: $pattern matches [llength $found] cells"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "metal eco: [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^sg13g2_(s?dfr|dll|slgcp|lgcp)} [$master getName]]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return [$iterm getInst]
    }
  }
  error "metal eco: [$net getName] has no driver"
}

# List the input pins that a net reaches through repeaters
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend loads {*}[net_loads $next]
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# List the register and macro pins that a cell's output reaches through logic, repeaters not counted
proc cone_ends {inst depth} {
  set ends {}
  set net [output_net $inst]
  if {$net eq "NULL" || $depth == 0} {
    return [list "open:[$inst getName]"]
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set load [$iterm getInst]
    if {[is_register $load]} {
      lappend ends "[[$load getMaster] getName]/[[$iterm getMTerm] getName]"
    } else {
      lappend ends {*}[cone_ends $load [expr {[is_repeater $load] ? $depth : $depth - 1}]]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend ends "port:[$bterm getName]"
  }
  return [lsort -unique $ends]
}

# Sort a register's functional loads by where they lead; scan data pins stay
proc classify_loads {net depth} {
  set classes [dict create]
  foreach iterm [net_loads $net] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      continue
    }
    set inst [$iterm getInst]
    set ends [expr {[is_register $inst] ? [list "[[$inst getMaster] getName]/[[$iterm getMTerm] getName]"] : [cone_ends $inst $depth]}]
    dict lappend classes $ends $iterm
  }
  return $classes
}

proc describe {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Registers and macros of the change
set commit [find_cell "*u_config_decoder.coef_write_valid\$*"]
set pending [find_cell "*u_coefficient_store.pending_q\$*"]
set hold [find_cell "*u_coefficient_store.hold\$*"]
set macro_master [[[find_cell "*u_coefficient_store.g_macro\\\[0\\\].u_sram.u_macro"] getMaster] getName]
set row_next [pin_net $commit D]
set row_waiting [pin_net $commit Q]
set pending_net [pin_net $pending Q]
set hold_net [pin_net $hold Q]
note "row's last word at the decoder: [$row_next getName]; row in the decoder's register: [$row_waiting getName]"
note "waiting row: [$pending_net getName]; last-age hold: [$hold_net getName]"

# The macro enables take the waiting row from the pending register
set enable_loads {}
dict for {ends iterms} [classify_loads $pending_net 4] {
  if {[llength $ends] && [lsearch -not -regexp $ends "^$macro_master/A_(WEN|MEN)\$"] < 0} {
    lappend enable_loads {*}$iterms
  } elseif {[lsearch -regexp $ends "^$macro_master/A_(WEN|MEN)\$"] >= 0} {
    error "metal eco: a load of the pending register reaches the macro enables and more: $ends"
  }
}
if {[llength $enable_loads] != 2} {
  error "metal eco: [llength $enable_loads] loads of the pending register drive the macro enables, where 2 (write and enable) were expected"
}
# Take the waiting row from the last net that both loads share, behind any hold buffers on it
proc repeater_chain {root net} {
  set chain [list $net]
  while {$net ne $root} {
    set inst [driver $net]
    if {![is_repeater $inst]} {
      error "metal eco: [$net getName] is not reached from [$root getName] through repeaters"
    }
    set net [pin_net $inst A]
    set chain [linsert $chain 0 $net]
  }
  return $chain
}
set chains [lmap iterm $enable_loads {repeater_chain $pending_net [$iterm getNet]}]
set enable_net $pending_net
foreach first [lindex $chains 0] second [lindex $chains 1] {
  if {$first ne $second} {
    break
  }
  set enable_net $first
}
note "macro enable loads: [join [lmap iterm $enable_loads {describe $iterm}] {, }] on [$enable_net getName]"

# The pipeline's advance takes the last-age hold
set advance_loads {}
dict for {ends iterms} [classify_loads $hold_net 3] {
  lappend advance_loads {*}$iterms
}
if {[llength $advance_loads] != 1} {
  error "metal eco: the hold register has [llength $advance_loads] functional loads, where 1 was expected"
}
set advance_net [[lindex $advance_loads 0] getNet]
note "advance load: [describe [lindex $advance_loads 0]] on [$advance_net getName]"

# The macro address takes the store's row register
set address_moves {}
for {set bit 0} {$bit < 6} {incr bit} {
  set stored [find_cell "*u_coefficient_store.row_q\\\[$bit\\\]\$*"]
  set address_loads {}
  set classes [classify_loads [pin_net $stored Q] 6]
  dict for {ends iterms} $classes {
    if {[llength $ends] && [lsearch -not -regexp $ends "^$macro_master/A_ADDR"] < 0} {
      lappend address_loads {*}$iterms
    }
  }
  if {[llength $address_loads] != 1} {
    error "metal eco: row bit $bit reaches the macro address from [llength $address_loads] loads, where 1 was expected: $classes"
  }
  lappend address_moves [lindex $address_loads 0] [pin_net $stored D]
}

# The row's last word, decoded again from the input registers beside the pins. The decoder's own
# decode ends far from them, too late to hold the pipeline in the same cycle.
set taps $::env(ECO_TAPS)
set beat_valid [pin_net [find_cell "*u_input_stage.valid_q\$*"] Q]
set beat_config [pin_net [find_cell "*u_input_stage.config_q\$*"] Q]
foreach bit {11 10 9 8} {
  set payload($bit) [pin_net [find_cell "*u_input_stage.i_q\\\[$bit\\\]\$*"] Q]
}
set decode_anchors [lmap net [list $beat_valid $beat_config $payload(11) $payload(10) $payload(9) $payload(8)] {driver $net}]
switch $taps {
  6 {set decode_masters {sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_mux2_1}}
  8 {set decode_masters {sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_mux2_1 sg13g2_inv_2}}
  default {error "metal eco: no decode of the last word for $taps taps"}
}

# Take, for each part of the change, the spare group nearest to the cells that it joins
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK RESET}} {
      continue
    }
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "OUTPUT" && $net ne "NULL"} {
      return 0
    }
    if {[$mterm getIoType] eq "INPUT" && ($net eq "NULL" || ![string match "spare_*_low_*" [$net getName]])} {
      return 0
    }
  }
  return 1
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set taken {}
proc take_spares {part masters anchors} {
  set block [ord::get_db_block]
  set best ""
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_[0-9]+)_sg13g2_buf_2_0$} [$inst getName] -> group]} {
      continue
    }
    set cells {}
    foreach master $masters {
      set cell ""
      for {set index 0} {$index < 2} {incr index} {
        set candidate [$block findInst "${group}_${master}_$index"]
        if {$candidate ne "NULL" && [lsearch -exact $::taken $candidate] < 0 && [lsearch -exact $cells $candidate] < 0 && [spare_free $candidate]} {
          set cell $candidate
          break
        }
      }
      if {$cell eq ""} {
        set cells {}
        break
      }
      lappend cells $cell
    }
    if {![llength $cells]} {
      continue
    }
    lassign [centre $inst] x y
    set length 0
    foreach anchor $anchors {
      lassign [centre $anchor] ax ay
      incr length [expr {abs($ax - $x) + abs($ay - $y)}]
    }
    if {$best eq "" || $length < $best_length} {
      set best $group
      set best_length $length
      set best_cells $cells
    }
  }
  if {$best eq ""} {
    error "metal eco: no spare group has the cells of the $part free"
  }
  lappend ::taken {*}$best_cells
  note "$part: spare group $best, [format %.0f [ord::dbu_to_microns $best_length]] um from the [llength $anchors] cells it joins in all"
  return $best_cells
}

set decode_cells [take_spares "decode" $decode_masters $decode_anchors]
lassign [take_spares "pipeline hold" {sg13g2_o21ai_1 sg13g2_inv_2 sg13g2_nand2_1} [list [[lindex $advance_loads 0] getInst] $hold]] \
  force_gate hold_inverter hold_gate
lassign [take_spares "row write" {sg13g2_a21oi_1 sg13g2_inv_2} [list $commit $pending {*}[lmap iterm $enable_loads {$iterm getInst}]]] \
  enable_gate enable_inverter

# Rewire, with the router told of every change
set before [layout_state]
global_route -start_incremental

# Spare cells and their tie nets are kept from repair, so free each one as it is rewired
proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch 1
  }
  $iterm connect $net
  $inst setDoNotTouch 1
  note "[$inst getName]/$pin ([[$inst getMaster] getName]) to [$net getName]"
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

proc move_load {iterm net} {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $kept
  note "[describe $iterm] moved from [$old getName] to [$net getName]"
}

# Decode word TAPS-1 of a coefficient row: valid, config, P[23] low and P[22:20] equal to TAPS-1.
# The mux keeps its tie-low input, so it passes the first product only where the second is high.
set beat_pair [new_net eco_beat_config_n]
set word_pair [new_net eco_word_high_n]
set word_rest [new_net eco_word_rest]
set word_match [new_net eco_word_match]
set last_word [new_net eco_last_word]
lassign $decode_cells pair_gate word_gate rest_gate match_gate last_gate invert_gate
connect $pair_gate A $beat_valid
connect $pair_gate B $beat_config
connect $pair_gate Y $beat_pair
if {$taps == 6} {
  connect $word_gate A $payload(10)
  connect $word_gate B $payload(8)
  connect $rest_gate A $payload(11)
  connect $rest_gate B $payload(9)
} else {
  set low_bit [new_net eco_word_bit0_n]
  connect $invert_gate A $payload(8)
  connect $invert_gate Y $low_bit
  connect $word_gate A $payload(10)
  connect $word_gate B $payload(9)
  connect $rest_gate A $payload(11)
  connect $rest_gate B $low_bit
}
connect $word_gate Y $word_pair
connect $rest_gate Y $word_rest
connect $match_gate A $beat_pair
connect $match_gate B $word_pair
connect $match_gate Y $word_match
connect $last_gate A1 $word_match
connect $last_gate S $word_rest
connect $last_gate X $last_word

# The last word meets a row not yet written: hold the pipeline for this cycle
set force_n [new_net eco_next_meets_row_n]
connect $force_gate A1 $pending_net
connect $force_gate A2 $row_waiting
connect $force_gate B1 $last_word
connect $force_gate Y $force_n
set hold_n [new_net eco_hold_n]
connect $hold_inverter A $advance_net
connect $hold_inverter Y $hold_n
set pipeline_hold [new_net eco_pipeline_hold]
connect $hold_gate A $hold_n
connect $hold_gate B $force_n
connect $hold_gate Y $pipeline_hold
move_load [lindex $advance_loads 0] $pipeline_hold

# and write the waiting row, or the row that arrives, in that cycle
set write_n [new_net eco_write_waiting_n]
connect $enable_gate A1 $row_next
connect $enable_gate A2 $row_waiting
connect $enable_gate B1 $enable_net
connect $enable_gate Y $write_n
set write_waiting [new_net eco_write_waiting]
connect $enable_inverter A $write_n
connect $enable_inverter Y $write_waiting
foreach iterm $enable_loads {
  move_load $iterm $write_waiting
}

# Address the row that the store's row register takes at this edge, the decoder's in the cycle
# that the row arrives and its own copy after
foreach {iterm net} $address_moves {
  move_load $iterm $net
}

# Keep the library's fanout limit: a net that the change loads past it feeds the new pins through a
# spare buffer
set fanout_limit 8
foreach net [touched_nets $before] {
  set loads [lmap iterm [$net getITerms] {expr {[[$iterm getMTerm] getIoType] eq "INPUT" ? $iterm : [continue]}}]
  if {[llength $loads] <= $fanout_limit} {
    continue
  }
  set added [lmap iterm $loads {expr {[lsearch -exact $::taken [$iterm getInst]] >= 0 ? $iterm : [continue]}}]
  if {![llength $added] || [llength $loads] - [llength $added] + 1 > $fanout_limit} {
    error "metal eco: [$net getName] has [llength $loads] loads, and the change cannot bring it within $fanout_limit"
  }
  set buffer [take_spares "fanout of [$net getName]" {sg13g2_buf_2} [lmap iterm $added {$iterm getInst}]]
  set copy [new_net eco_copy_[llength $::taken]]
  connect $buffer A $net
  connect $buffer X $copy
  foreach iterm $added {
    move_load $iterm $copy
  }
}

# Route the changed nets again, and nothing else
set nets [touched_nets $before]
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
note "[llength $nets] nets routed again: [join [lsort [lmap net $nets {$net getName}]] {, }]"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_metal_eco.rpt
detailed_route \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/metal_eco_drc.rpt \
  -verbose 1
check_placement -verbose
close $report
save_stage metal_eco

# Time the changed layout on extracted wires
time_extracted metal_eco
report_stage metal_eco

# Time the paths through the rewired spares
set paths $::env(REPORTS_DIR)/metal_eco_paths.rpt
close [open $paths w]
foreach cell [lsort -unique $taken] {
  foreach iterm [$cell getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      set pin [get_pins [$cell getName]/[[$iterm getMTerm] getName]]
    }
  }
  set file [open $paths a]
  puts $file "Through [$cell getName] ([[$cell getMaster] getName])"
  close $file
  report_checks -corner slow -path_delay max -through $pin -format end >> $paths
  foreach corner {fast slow} {
    report_checks -corner $corner -path_delay min -through $pin -format end >> $paths
  }
}
if {[check_antennas -report_file $::env(REPORTS_DIR)/metal_eco_antenna.rpt] > 0} {
  error "metal eco: antenna violations, which a metal-only change cannot mend with diodes"
}
