# Abstract and timing view of the routed tile, one corner a session
source flow/scripts/open.tcl

# With several corners loaded, every view would get the slow clock-to-output.
set corner $::env(CORNER)
read_libraries
read_db $::env(INPUT_DB)

# The view is written without port drivers, since the top's own drivers and
# wires take their place, and with the built tree's latencies.
set ::timing_view 1
set ::clock_tree_built 1
# An early view, from the tile before detailed routing, rests on the
# placement's wire estimates; the hand-off views rest on extraction, which
# comes before the constraints, since the port budgets count from the
# register at the clock's mean arrival.
if {[info exists ::env(EARLY_VIEW)]} {
    read_sdc $::env(SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
} else {
    set_cut_resistance
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    # The extraction reaches the timer only through a SPEF: without this
    # read, the views carried pin capacitances alone (the clock pin 2.3 fF
    # against 8.4 fF extracted, the tile's clock insertion 221 ps against
    # 269 ps at SS), and flat timing read the tile 0 miss-request path
    # 98 ps worse than the top on the views (flat-03).
    set spef $level/scp_tile_$corner.view.spef
    write_spef $spef
    read_spef $spef
    read_sdc $::env(SDC)
}
set view $level/scp_tile_$corner.lib
write_timing_model -library_name scp_tile_$corner $view

# The value of an output that a tie cell drives, through buffers
proc tied_value {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match TIELO* $master]} {
            return 0
        }
        if {[string match TIEHI* $master]} {
            return 1
        }
        if {![string match BUF* $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Outputs that the tile ties off carry their value in the view. Without it
# the top would take them for data with no clock, and the registers that
# capture them for unconstrained endpoints.
set text [read [set file [open $view]]]
close $file
set tied 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
        continue
    }
    set value [tied_value [$bterm getNet]]
    if {$value ne ""} {
        set pin "    pin(\"[$bterm getName]\") \{\n      direction : output;\n"
        set text [string map [list $pin "$pin      function : \"$value\";\n"] $text]
        incr tied
    }
}
set file [open $view w]
puts -nonewline $file $text
close $file
puts "view: $tied outputs tied off"

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $level/scp_tile.raw.lef
    # every shape as it is, for the open strips along the pin edges (abstract_lef.py)
    write_abstract_lef -bloat_factor 0 $level/scp_tile.exact.lef
}
