# Outline, rows and tracks
source flow/scripts/open.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_libraries
read_verilog $level/1_synth.v
link_design $::env(DESIGN)
read_sdc $::env(SDC)

# outline
set width $::env(DIE_WIDTH_UM)
set height $::env(DIE_HEIGHT_UM)
set margin $::env(CORE_MARGIN_UM)
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $width $height] \
    -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# netlist area against the core
set cell_area 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
}
set core [[ord::get_db_block] getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6}]
puts [format "floorplan: netlist cell area %.0f um2, core %.0f um2, %.1f%% before scan, taps and repair" \
    $cell_area $core_area [expr {100.0 * $cell_area / $core_area}]]

write_db $level/2_1_floorplan.odb
