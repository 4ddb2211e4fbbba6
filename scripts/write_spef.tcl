# Parasitics of a routed layout stage

read_db $::env(STAGE_DB)

# Give the vias the resistance that the layout flow's extraction uses
foreach {layer ohms} $::env(CUT_RESISTANCE) {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_FILE)
