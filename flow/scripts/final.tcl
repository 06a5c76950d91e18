# Final database, DEF and netlist of the routed level
source flow/scripts/open.tcl
read_libraries
read_db $::env(INPUT_DB)

write_db $level/final.odb
write_def $level/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $level/final.v

# timing with extracted parasitics, both corners
set ::clock_tree_built 1
read_sdc $::env(SDC)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
source flow/scripts/report.tcl
report_stage 8_final
