# Damaged copy of a timing model

lassign $argv model_file pin factor out_file
if {[llength $argv] != 4} {
  puts stderr "usage: tclsh scale_arc.tcl MODEL PIN FACTOR OUTPUT"
  exit 2
}

set file [open $model_file]
set lines [split [read $file] "\n"]
close $file

# Find the pin, then its first timing group without an sdf_cond, which holds the late delays
set in_pin 0
set group_start -1
set depth 0
set target {}
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[string match "*pin(\"$pin\")*" $line]} {
    set in_pin 1
    continue
  }
  if {!$in_pin} {
    continue
  }
  if {[regexp {^\s*timing\(\)\s*\{} $line]} {
    set group_start $index
    set depth 0
  }
  if {$group_start >= 0} {
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth == 0} {
      set group [lrange $lines $group_start $index]
      if {![string match "*sdf_cond*" [join $group]] && [string match "*rising_edge*" [join $group]]} {
        set target [list $group_start $index]
        break
      }
      set group_start -1
    }
  }
  if {[regexp {^\s*pin\(} $line]} {
    break
  }
}
if {$target eq ""} {
  puts "scale_arc: no late clock-to-output arc to $pin in $model_file"
  exit 1
}

# Scale the numbers of the delay tables in that group
lassign $target first last
set table ""
set scaled 0
for {set index $first} {$index <= $last} {incr index} {
  set line [lindex $lines $index]
  if {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
    continue
  }
  if {$table in {cell_rise cell_fall} && [regexp {"([^"]*)"} $line -> numbers]} {
    set values [lmap value [split $numbers ,] {format %.5f [expr {$value * $factor}]}]
    lset lines $index [string map [list $numbers [join $values ,]] $line]
    incr scaled [llength $values]
  }
  if {[regexp {^\s*\}\s*$} $line]} {
    set table ""
  }
}
set file [open $out_file w]
puts -nonewline $file [join $lines "\n"]
close $file
puts "scale_arc: scaled $scaled delays of the arc to $pin by $factor, wrote $out_file"
