# Session setup shared by the OpenROAD stages
set_thread_count $::env(THREADS)
suppress_message STA 1212
set level $::env(LEVEL_DIR)

# From the clock tree on, a stage holds the slow corner for setup and the
# fast one for hold.
proc read_libraries {} {
    if {![info exists ::env(FAST_LIBS)]} {
        foreach lib [concat $::env(FLOW_LIBS) $::env(MACRO_LIBS)] {
            read_liberty $lib
        }
        return
    }
    define_corners slow fast
    foreach lib [concat $::env(FLOW_LIBS) $::env(MACRO_LIBS)] {
        read_liberty -corner slow $lib
    }
    foreach lib [concat $::env(FAST_LIBS) $::env(FAST_MACRO_LIBS)] {
        read_liberty -corner fast $lib
    }
}

# A stage starts from the database of the stage before, at the slow corner.
proc open_stage {} {
    read_libraries
    read_db $::env(INPUT_DB)

    # After the tree is built, clocks are propagated, and scan_en and
    # test_mode are left free, so that hold repair also covers the shift
    # paths. The modes' own SDCs hold them by case analysis at sign-off.
    if {[info exists ::env(CLOCK_TREE_BUILT)]} {
        set ::clock_tree_built 1
        set ::test_pins_free 1
    }
    if {[info exists ::env(PORT_MARGIN_PS)]} {
        set ::port_margin_ps $::env(PORT_MARGIN_PS)
    }
    read_sdc $::env(SDC)
    # A level may cap the fanout for the flow's electrical repair; the
    # sign-off constraints carry no such cap.
    if {[info exists ::env(MAX_FANOUT)]} {
        set_max_fanout $::env(MAX_FANOUT) [current_design]
    }
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::env(DONT_USE)

    # The platform gives M8 and M9 no resistance, which stops any analysis
    # of the top's grid. These are the extraction rules' values.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3

    # Free sites beside every cell in legalization, so that neighbours'
    # pins can be reached on M2 without end-of-line conflicts.
    if {[info exists ::env(PLACE_PAD_SITES)] && $::env(PLACE_PAD_SITES) > 0} {
        set_placement_padding -global -left $::env(PLACE_PAD_SITES) -right $::env(PLACE_PAD_SITES)
    }
}

# The technology LEF gives the cuts no resistance; these are the ohms per
# cut that the sign-off extraction takes, so that the flow's extraction
# reads the same delays.
proc set_cut_resistance {} {
    dict for {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
}

# Electrical repair with the static test controls free. Case analysis holds
# test_mode low in the functional mode, and repair_design leaves a constant
# net as it is, so synthesis's BUFx2 fan-out of test_mode, ten loads a
# buffer across the die, kept 0.9 to 1.5 ns of slew through every stage
# (top-grt-17). Only the electrical repair sees the port free; setup and
# hold repair see it held, as the mode's SDC holds it.
proc repair_design_free {args} {
    set held [get_ports -quiet test_mode]
    if {$held ne ""} {
        unset_case_analysis $held
    }
    # A level may keep its repaired slews a margin under the limit, for the
    # routed wires: on the tile the scan_en tree met the limit at the tree and
    # read 415 ps against 320 on the routed, extracted wires (tile-route-09).
    if {[info exists ::env(REPAIR_SLEW_MARGIN)]} {
        lappend args -slew_margin $::env(REPAIR_SLEW_MARGIN)
    }
    repair_design {*}$args
    if {$held ne ""} {
        set_case_analysis 0 $held
    }
}
