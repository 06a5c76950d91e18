# Procedures of the detailed-route stage (route_detail.tcl): the tile
# blocked whole for the router, and its abstract restored after

# A level may block whole layers over a hardened block for the detailed
# router, which global routing saw open in strips along the pin edges
# (abstract_lef.py). With the strips open, the router found no access point
# for some of the tile's M4 pins (DRT-0073, top-build-04); over a tile
# blocked whole on M4 and M5, it reached every pin from outside (top-route-02).
# The routed database must keep the block's abstract as its LEF gives it,
# since sign-off compares the two, and odb keeps a master's obstructions once
# added (dbBox_destroy leaves them). So the wires are written as a DEF of
# nets alone and read, in a session of their own, into the database from
# before routing.
proc block_master_for_router {} {
    set added {}
    if {[info exists ::env(DRT_BLOCKED_MASTER)]} {
        set master [[ord::get_db] findMaster $::env(DRT_BLOCKED_MASTER)]
        foreach layer $::env(DRT_BLOCKED_LAYERS) {
            lappend added [odb::dbBox_create $master [[ord::get_db_tech] findLayer $layer] 0 0 \
                [$master getWidth] [$master getHeight]]
        }
        puts "route_detail: $::env(DRT_BLOCKED_MASTER) blocked whole on $::env(DRT_BLOCKED_LAYERS)"
    }
    return $added
}
# Writes the routed nets as a DEF of nets alone and reads them, in a
# session of their own, into the database from before routing.
proc restore_abstract {level input_db} {
    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getWire] ne "NULL"} {
            incr routed
        }
    }
    set def $level/7_2_routed.nets.def
    write_def $def
    set file [open $def]
    set text [read $file]
    close $file
    set header [lsearch -all -inline -regexp [split [string range $text 0 [string first "\nDIEAREA" $text]] "\n"] \
        {^(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS) }]
    set first [string first "\nNETS " $text]
    set last [string first "\nEND NETS" $text]
    if {$first < 0 || $last < 0} {
        error "route_detail: no NETS section in $def"
    }
    set file [open $def w]
    puts $file [join $header "\n"]
    puts $file [string range $text [expr {$first + 1}] [expr {$last + 9}]]
    puts $file "END DESIGN"
    close $file
    unset text
    set script $level/7_2_restore.tcl
    set file [open $script w]
    puts $file [list read_db $input_db]
    puts $file [list read_def -floorplan_initialize $def]
    puts $file {set routed 0}
    puts $file {foreach net [[ord::get_db_block] getNets] { if {[$net getWire] ne "NULL"} { incr routed } }}
    puts $file [list if "\$routed != $routed" [list error "route_detail: \$routed of $routed routed nets read back"]]
    puts $file {puts "route_detail: $routed routed nets read into the database from before routing"}
    puts $file [list write_db $level/7_2_routed.odb]
    close $file
    puts [exec [info nameofexecutable] -no_splash -exit $script 2>@1]
}

