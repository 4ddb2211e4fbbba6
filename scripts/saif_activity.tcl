# Switching activity from the bench's SAIF files

# Map each net to its leaf driver pin
proc net_drivers {} {
  set drivers {}
  foreach net [get_nets *] {
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] eq "output"} {
        dict set drivers [get_full_name $net] $pin
        break
      }
    }
  }
  return $drivers
}

# Annotate the ports, then every net's driver, since the activity lists nets alone.
# With a dictionary of kept nets, every other net and input port keeps its duty but does not switch.
# Returns the window in ns and the counts of entries, annotated nets and nets with unknown time.
proc annotate_saif {saif drivers {kept ""}} {
  if {![file exists $saif]} {
    error "activity $saif is missing"
  }
  if {[catch {read_saif -scope kottayam_str_tb/dut $saif} message]} {
    error "cannot read $saif: $message"
  }
  set file [open $saif]
  set duration 0
  set matched 0
  set unknown_time 0
  set entries 0
  set depth 0
  while {[gets $file line] >= 0} {
    if {[regexp {^\(DURATION (\d+)\)$} $line -> duration]} {
      continue
    }
    if {[regexp {^\(INSTANCE } $line]} {
      incr depth
      continue
    }
    if {[regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$} $line -> name t0 t1 tx tc]} {
      incr entries
      set name [string map {\\ {}} $name]
      if {$tx > 0} {
        incr unknown_time
      }
      set known [expr {$t0 + $t1}]
      set duty [expr {$known > 0 ? double($t1) / $known : 0.5}]
      set density [expr {double($tc) / ($duration / 1000.0)}]
      if {$kept ne "" && ![dict exists $kept $name]} {
        set density 0.0
      }
      if {[dict exists $drivers $name]} {
        set_power_activity -pins [dict get $drivers $name] -density $density -duty $duty
        incr matched
      } elseif {$kept ne "" && ![dict exists $kept $name]} {
        set port [get_ports -quiet $name]
        if {[llength $port] == 1 && [get_property $port direction] eq "input"} {
          set_power_activity -input_ports $port -density 0.0 -duty $duty
        }
      }
    } elseif {[regexp {^\((T0|TC|IG|TB|TZ)} $line]} {
      close $file
      error "cannot read line '$line' of $saif"
    }
  }
  close $file
  if {$duration == 0 || $depth != 2} {
    error "$saif has no duration or another hierarchy than the bench and the design"
  }
  return [list [expr {$duration / 1000.0}] $entries $matched $unknown_time]
}
