read_db $::env(RMU_ECO_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RMU_ECO_SPEF)
