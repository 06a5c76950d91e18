# Parasitics of a routed level, extracted as the sign-off run extracts them
source flow/scripts/open.tcl
read_db $::env(INPUT_DB)
set_cut_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUTPUT_SPEF)
