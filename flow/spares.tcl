# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

# Count standard-cell area in a grid of bins over the core
set bin [ord::microns_to_dbu $::env(SPARE_BIN)]
set columns [expr {([$core dx] + $bin - 1) / $bin}]
set rows [expr {([$core dy] + $bin - 1) / $bin}]
set area [dict create]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  set column [expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $bin}]
  set row [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $bin}]
  dict incr area "$column $row" [expr {[$master getWidth] * [$master getHeight]}]
  incr cells
}

# Give each group to the bin with the most cell area per group already given
set mix $::env(SPARE_MIX)
set per_group 0
set inputs 0
foreach {master_name count} $mix {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no cell $master_name"
  }
  incr per_group $count
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK RESET} && [$mterm getIoType] eq "INPUT"} {
      incr inputs $count
    }
  }
}
incr per_group [expr {($inputs + $::env(SPARE_TIE_FANOUT) - 1) / $::env(SPARE_TIE_FANOUT)}]
set groups [expr {max(1, int(round($cells * $::env(SPARE_SHARE) / 100.0 / $per_group)))}]
set given [dict create]
for {set group 0} {$group < $groups} {incr group} {
  set best ""
  set best_score -1
  dict for {key value} $area {
    set score [expr {double($value) / (1 + ([dict exists $given $key] ? [dict get $given $key] : 0))}]
    if {$score > $best_score} {
      set best $key
      set best_score $score
    }
  }
  dict incr given $best
}

# Find the mean place of the cells in a bin
proc bin_centre {block core bin key} {
  lassign $key column row
  set xs 0
  set ys 0
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {($x - [$core xMin]) / $bin == $column && ($y - [$core yMin]) / $bin == $row} {
      incr xs $x
      incr ys $y
      incr count
    }
  }
  return [list [expr {$xs / $count}] [expr {$ys / $count}]]
}

# Make each group: the mix of cells, every input tied low, no output connected
set tie_master [$db findMaster $::env(SPARE_TIE)]
set tie_fanout $::env(SPARE_TIE_FANOUT)
set index 0
set made [dict create]
set report [open $::env(REPORTS_DIR)/spares.rpt w]
dict for {key count} $given {
  lassign [bin_centre $block $core $bin $key] x y
  for {set copy 0} {$copy < $count} {incr copy} {
    set name "spare_$index"
    set tie ""
    set tie_loads $tie_fanout
    set tie_count 0
    set offset [expr {$copy * [ord::microns_to_dbu 12]}]
    foreach {master_name number} $mix {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "spares: no cell $master_name"
      }
      for {set item 0} {$item < $number} {incr item} {
        set inst [odb::dbInst_create $block $master "${name}_${master_name}_$item"]
        $inst setLocation [expr {$x + $offset}] $y
        $inst setPlacementStatus PLACED
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] ni {SIGNAL CLOCK RESET} || [$mterm getIoType] ne "INPUT"} {
            continue
          }
          if {$tie_loads == $tie_fanout} {
            set tie [odb::dbInst_create $block $tie_master "${name}_tie_$tie_count"]
            $tie setLocation [expr {$x + $offset}] $y
            $tie setPlacementStatus PLACED
            set tie_net [odb::dbNet_create $block "${name}_low_$tie_count"]
            foreach output [$tie getITerms] {
              if {[[$output getMTerm] getSigType] eq "SIGNAL" && [[$output getMTerm] getIoType] eq "OUTPUT"} {
                $output connect $tie_net
              }
            }
            dict incr made $::env(SPARE_TIE)
            incr tie_count
            set tie_loads 0
          }
          $iterm connect $tie_net
          incr tie_loads
        }
        dict incr made $master_name
      }
    }
    puts $report [format "%s at %.1f %.1f um" $name [ord::dbu_to_microns [expr {$x + $offset}]] [ord::dbu_to_microns $y]]
    incr index
  }
}
global_connect

# Keep the spares from repair and the tree builder
foreach inst [$block getInsts] {
  if {[string match "spare_*" [$inst getName]]} {
    set_dont_touch [sta::db_to_sta_inst $inst]
  }
}
foreach net [$block getNets] {
  if {[string match "spare_*" [$net getName]]} {
    set_dont_touch [sta::db_to_sta_net $net]
  }
}
set total 0
dict for {master count} $made {
  puts $report "$master $count"
  incr total $count
}
puts $report "spares: $index groups, $total cells, [format %.2f [expr {100.0 * $total / $cells}]]% of $cells standard cells"
close $report
puts "spares: $index groups, $total cells, [format %.2f [expr {100.0 * $total / $cells}]]% of $cells standard cells"
