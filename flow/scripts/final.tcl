# Final database, DEF and netlist of the routed level
source flow/scripts/open.tcl
read_libraries
read_db $::env(INPUT_DB)

# Supply pins of cells that the tree builder marks dont_touch, which
# global_connect skips (ODB-0383), are joined to the rails here: the top's
# first sign-off run found 5,330 of them on no net.
set block [ord::get_db_block]
set rails [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]
set tied 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {[dict exists $rails $type] && [$iterm getNet] eq "NULL"} {
            set touch [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $iterm connect [dict get $rails $type]
            $inst setDoNotTouch $touch
            incr tied
        }
    }
}
puts "final: $tied supply pins joined to their rails"

write_db $level/final.odb
write_def $level/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $level/final.v

# Timing with extracted parasitics at both corners. Extraction annotates
# one corner only, so its SPEF is read into each; the constraints follow,
# since the port budgets count from the register at the clock's mean
# arrival, which needs the wires' delays.
set_cut_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $level/8_final.spef
write_spef $spef
if {[info exists ::env(FAST_LIBS)]} {
    read_spef -corner slow $spef
    read_spef -corner fast $spef
} else {
    read_spef $spef
}
file delete $spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
source flow/scripts/report.tcl
report_stage 8_final
