# Parasitics of the final layout at one corner

set corner $::env(HANDOFF_CORNER)
set scale $::env(CORNER_CAP_SCALE)
puts "spef: $corner, rules $::env(RCX_RULES), capacitance times $scale"
read_db $::env(FINAL_DB)

# Give each cut its resistance, since the technology LEF states the contact's alone
foreach {layer ohms} $::env(CUT_RESISTANCE) {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract with the nominal rules
set nominal_file $::env(SPEF_FILE).nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $nominal_file

# Scale every capacitance by the corner's factor through the file's unit, as sign-off does
set input [open $nominal_file]
set output [open $::env(SPEF_FILE) w]
set scaled 0
while {[gets $input line] >= 0} {
  if {!$scaled && [regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
    set line "*C_UNIT $scale PF"
    set scaled 1
  }
  puts $output $line
}
close $input
close $output
file delete $nominal_file
if {!$scaled} {
  puts "spef: $corner, no '*C_UNIT 1 PF' line in the extraction"
  exit 1
}
puts "spef: $corner, wrote $::env(SPEF_FILE)"
