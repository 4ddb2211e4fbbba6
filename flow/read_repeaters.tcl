# Read repeaters of the scheduled macros

# The repairs split a long read wire with the smallest buffer, and rerouting round the congestion then
# leaves it driving the whole wire. Size every buffer on the read nets of the listed macros, from the
# macro's output pin to the first logic gate, to the read repeater cell.
set block [ord::get_db_block]
set sized 0
set nets {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match $::env(READ_REPEATER_MACROS) [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
}
if {[llength $nets] == 0} {
  error "read repeaters: no macro output matches $::env(READ_REPEATER_MACROS)"
}
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set master [[$load getMaster] getName]
    if {![regexp {^sg13g2_buf_(\d+)$} $master -> strength]} {
      continue
    }
    if {$master ne $::env(READ_REPEATER_CELL)} {
      replace_cell [get_cells [$load getName]] $::env(READ_REPEATER_CELL)
      incr sized
    }
    lappend nets [[$load findITerm X] getNet]
  }
}
puts "read repeaters: $sized buffers sized to $::env(READ_REPEATER_CELL)"
