# Extracted parasitics of the routed level, for hand-off
source flow/scripts/open.tcl
read_libraries
read_db $::env(INPUT_DB)

set_cut_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $level/final.spef
