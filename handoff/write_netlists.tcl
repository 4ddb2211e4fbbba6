# Netlists and fill-free layout of the final database

read_db $::env(FINAL_DB)
set block [ord::get_db_block]

# Find the cells without a signal pin, which carry no logic: fill, and taps or decaps where placed
set empty_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      continue
    }
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend empty_masters [$master getName]
    }
  }
}
set empty_instances {}
foreach instance [$block getInsts] {
  if {[[$instance getMaster] getName] in $empty_masters} {
    lappend empty_instances $instance
  }
}
set used [lsort -unique [lmap instance $empty_instances {[$instance getMaster] getName}]]
puts "netlists: [llength $empty_instances] of [llength [$block getInsts]] instances carry no logic ($used)"

# Write every cell with its supplies for LVS
write_verilog -include_pwr_gnd $::env(LVS_NETLIST)
puts "netlists: wrote $::env(LVS_NETLIST)"

# Write the logic alone for simulation and timing
write_verilog -remove_cells $empty_masters $::env(SIM_NETLIST)
puts "netlists: wrote $::env(SIM_NETLIST)"

# Write the layout without those cells, for a GDS without fill
foreach instance $empty_instances {
  odb::dbInst_destroy $instance
}
write_def $::env(NOFILL_DEF)
puts "netlists: wrote $::env(NOFILL_DEF) without [llength $empty_instances] instances"
