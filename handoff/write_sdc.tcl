# Stand-alone constraints of one mode

# Read the arguments. The standalone form keeps every constraint and writes the port budgets as
# numbers, the model form leaves drivers and port budgets out and takes no arrival file.
lassign $argv source_file mode form arrival_file out_file
if {[llength $argv] != 5 || $form ni {standalone model}} {
  puts stderr "usage: tclsh write_sdc.tcl SOURCE MODE standalone|model ARRIVALS OUTPUT"
  exit 2
}
puts "write_sdc: $source_file, mode $mode, form $form"

proc fail {message} {
  puts stderr "write_sdc: $message"
  puts stderr "write_sdc: FAIL"
  exit 1
}

# Read the mean clock arrivals of the final layout
set arrivals {}
set corner ""
if {$form eq "standalone"} {
  if {![file exists $arrival_file]} {
    fail "clock arrivals $arrival_file are missing"
  }
  set file [open $arrival_file]
  set arrivals [read $file]
  close $file
  if {[catch {dict get $arrivals corner} corner] || [catch {dict get $arrivals clocks} clocks]} {
    fail "cannot read the clock arrivals in $arrival_file"
  }
}

# Read the source, so that each command can take the comments above it
set file [open $source_file]
set source_lines [split [read $file] "\n"]
close $file
set output {}
set emitted_lines {}

proc is_comment {number} {
  set text [string trim [lindex $::source_lines [expr {$number - 1}]]]
  return [string match "#*" $text]
}

proc is_blank {number} {
  return [expr {[string trim [lindex $::source_lines [expr {$number - 1}]]] eq ""}]
}

# List the first and last line of the comment block that ends at a line
proc comment_block {last} {
  set first $last
  while {$first > 1 && [is_comment [expr {$first - 1}]]} {
    incr first -1
  }
  return [list $first $last]
}

# Copy a comment block once, with a blank line ahead of it unless it follows its heading
proc emit_comments {block {gap 1}} {
  lassign $block first last
  if {$first in $::emitted_lines} {
    return 0
  }
  lappend ::emitted_lines $first
  if {$gap} {
    lappend ::output ""
  }
  for {set number $first} {$number <= $last} {incr number} {
    lappend ::output [string trim [lindex $::source_lines [expr {$number - 1}]]]
  }
  return 1
}

# Write a command under the heading of its paragraph and the comments right above it
proc emit {line text} {
  if {$line > 0} {
    set heading 0
    set start $line
    while {$start > 1 && ![is_blank [expr {$start - 1}]]} {
      incr start -1
    }
    if {[is_comment $start]} {
      set end $start
      while {[is_comment [expr {$end + 1}]]} {
        incr end
      }
      set heading [emit_comments [list $start $end]]
    }
    if {$line > 1 && [is_comment [expr {$line - 1}]]} {
      emit_comments [comment_block [expr {$line - 1}]] [expr {!$heading}]
    }
  }
  lappend ::output $text
}

proc caller_line {} {
  set frame [info frame -2]
  if {[dict exists $frame line] && [dict get $frame type] eq "source"} {
    return [dict get $frame line]
  }
  return 0
}

# Quote a word as Tcl reads it back
proc word {text} {
  if {[string match {\[*\]} $text] || [regexp {^[-A-Za-z0-9_.]+$} $text]} {
    return $text
  }
  return "{$text}"
}

# Object queries stand in the output as the commands that made them
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  proc $query {args} "return \"\\\[$query \[join \[lmap arg \$args {word \$arg}\]\]\\\]\""
}
foreach query {all_clocks all_inputs all_outputs all_registers} {
  proc $query {args} "return \"\\\[$query\[join \[lmap arg \$args {string cat { } \[word \$arg\]}\] {}\]\\\]\""
}

# Constraints that are copied as they are
set copied {create_clock create_generated_clock set_clock_uncertainty set_propagated_clock
  set_timing_derate set_load set_case_analysis set_max_delay set_min_delay set_false_path
  set_multicycle_path set_clock_groups set_disable_timing set_max_transition set_max_fanout
  set_max_capacitance set_input_transition set_clock_latency set_clock_transition}
foreach command $copied {
  proc $command {args} "emit \[caller_line\] \[join \[concat $command \[lmap arg \$args {word \$arg}\]\]\]"
}

# Drivers name a library cell of one corner, so the timing model goes without them
proc set_driving_cell {args} {
  if {$::form eq "standalone"} {
    emit [caller_line] [join [concat set_driving_cell [lmap arg $args {word $arg}]]]
  }
}

# Budgets count from a clock's mean arrival, which stands in the output as a number
proc at_mean_arrival {clock} {
  return [list -clock $clock -mean_arrival_of $clock]
}

proc mean_clock_arrival {clock args} {
  if {$::form ne "standalone"} {
    fail "mean_clock_arrival has no value in the model form"
  }
  return [arrival_of $clock]
}

proc arrival_of {clock} {
  if {![dict exists $::clocks $clock]} {
    fail "no mean arrival of $clock in $::arrival_file"
  }
  return [dict get $::clocks $clock]
}

# Write a port budget as its delay from the ideal clock edge
proc port_delay {command line arguments} {
  if {$::form ne "standalone"} {
    return
  }
  set options {}
  set values {}
  set clock ""
  set arrival_clock ""
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set argument [lindex $arguments $index]
    switch -- $argument {
      -clock {
        set clock [lindex $arguments [incr index]]
        lappend options -clock [word $clock]
      }
      -mean_arrival_of {
        set arrival_clock [lindex $arguments [incr index]]
      }
      -reference_pin {
        fail "line $line: a reference pin has no arrival that the stand-alone form can write"
      }
      default {
        if {[string match -* $argument] && ![string is double $argument]} {
          lappend options $argument
        } else {
          lappend values $argument
        }
      }
    }
  }
  if {[llength $values] != 2} {
    fail "line $line: $command needs one delay and one object list"
  }
  lassign $values budget objects
  if {$arrival_clock eq ""} {
    emit $line [join [list $command {*}$options [word $budget] $objects]]
    return
  }
  if {!$::budget_heading} {
    set ::budget_heading 1
    set names {}
    dict for {name time} $::clocks {
      lappend names "[format %.3f $time] ns for $name"
    }
    lappend ::output "" \
      "# Port budgets count from the mean clock arrival at the registers, which the final layout puts at" \
      "# [join $names { and }] at $::corner. Each delay below is its budget plus that arrival" \
      "# for inputs, and its budget less that arrival for outputs."
  }
  set arrival [arrival_of $arrival_clock]
  if {$command eq "set_input_delay"} {
    set delay [expr {$budget + $arrival}]
  } else {
    set delay [expr {$budget - $arrival}]
  }
  emit $line "[join [list $command {*}$options [format %.3f $delay] $objects]] ;# budget $budget"
}
set budget_heading 0

proc set_input_delay {args} {
  port_delay set_input_delay [caller_line] $args
}

proc set_output_delay {args} {
  port_delay set_output_delay [caller_line] $args
}

# Take the mean-arrival procs from this writer, and refuse any other file
rename source source_file
proc source {file} {
  if {[file tail $file] eq "sdc.tcl"} {
    return
  }
  fail "the source reads $file, which a stand-alone file can't"
}

proc unknown {args} {
  fail "line [caller_line]: [lindex $args 0] is no command that this writer knows"
}

# Evaluate the source for the mode, with the clock tree built
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
if {[catch {source_file $source_file} message]} {
  fail "reading $source_file: $message"
}

# Write the file
set title "# Kottayam-STR constraints, mode $mode"
if {$form eq "standalone"} {
  append title ", corner $corner"
  set origin "# Generated by handoff/write_sdc.tcl from $source_file and the final layout's clock arrivals. Do not edit."
} else {
  append title ", for the timing model"
  set origin "# Generated by handoff/write_sdc.tcl from $source_file without drivers and port budgets. Do not edit."
}
set file [open $out_file w]
puts $file $title
puts $file $origin
puts $file [join $output "\n"]
close $file
puts "write_sdc: wrote $out_file, [llength [lsearch -all -regexp $output {^[a-z]}]] commands"
