# Parasitic annotation

# Count the drivers without parasitics and those with only some, into a report file.
# An output that drives nothing, such as a spare cell's, has no wire to annotate and is counted apart.
proc unannotated_drivers {report} {
  report_parasitic_annotation -report_unannotated > $report
  set file [open $report]
  set annotation [read $file]
  close $file
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed] ||
      ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "cannot read the parasitic annotation report"
  }
  set unannotated 0
  set idle 0
  foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $pin] == 1 && ([llength $net] == 0 || $net eq "NULL" ||
        ([llength [get_pins -quiet -of_objects $net]] == 1 && [llength [get_ports -quiet -of_objects $net]] == 0))} {
      incr idle
    } else {
      incr unannotated
    }
  }
  if {$unannotated + $idle != $listed} {
    error "read $unannotated unannotated drivers and $idle idle outputs of the $listed listed"
  }
  return [list $unannotated $partial $idle]
}
