# Session setup shared by the OpenROAD stages
set_thread_count $::env(THREADS)
suppress_message STA 1212
set level $::env(LEVEL_DIR)

proc read_libraries {} {
    foreach lib [concat $::env(FLOW_LIBS) $::env(MACRO_LIBS)] {
        read_liberty $lib
    }
}

# A stage starts from the database of the stage before, at the slow corner.
proc open_stage {} {
    read_libraries
    read_db $::env(INPUT_DB)
    read_sdc $::env(SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_dont_use $::env(DONT_USE)

    # The platform gives M8 and M9 no resistance, which stops any analysis
    # of the top's grid. These are the extraction rules' values.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}
