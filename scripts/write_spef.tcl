# Parasitics of a routed layout stage

read_db $::env(STAGE_DB)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_FILE)
