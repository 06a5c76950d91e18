# Clock-pin slew ECO on the routed top. Sourced by a routed round
# (eco_hold.tcl) after the round has written its extraction and before any
# repair, so that the round's hold repair sees the new clock edges and its
# route takes the resized cells' nets.
#
# Why: sign-off bounds the slew at every register's clock pin at the
# typical corner (60 ps on this kit), a corner that the flow's stages do
# not load, and the tree stage sizes the drivers of the clock gates' own
# nets on placement estimates. On top-route-13 the flow split the APB
# finish gate by location and left one register on the original ICGx1,
# 30 um from it; apb_prdata[24]_reg/CLK read 62.88 ps at TT (top-signoff-16).
#
# The typical corner's slews are read in a session of its own, on the
# round's extraction, with TYPICAL_LIBS (the cells, the SRAM and the tile's
# typical views) and the round's constraints. For each register clock pin
# over CLOCK_SLEW_ECO_PS, the cell that drives its net is replaced by the
# next drive strength of its own family and threshold voltage (ICGx1 by
# ICGx2, BUFx4 by BUFx5, ...). The round's legalization and route then
# treat it as a resized cell. A driver with no stronger cell, or a pin that
# is not driven by a cell, stops the round.

# A cell that the level's dont-use list bars is taken only where the same
# pattern bars the driver too: that pattern bars a family from repair
# (ICG*, placed by synthesis from the RTL's gates), not a size.
proc clock_slew_barred {master candidate} {
    foreach pattern $::env(DONT_USE) {
        if {[string match $pattern $candidate] && ![string match $pattern $master]} {
            return 1
        }
    }
    return 0
}

proc clock_slew_stronger {master} {
    if {![regexp {^([A-Za-z0-9]+)x(\d+)(_ASAP7_75t_[A-Z]+)$} $master -> family drive vt]} {
        return ""
    }
    set best ""
    set best_drive 0
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            if {[regexp "^${family}x(\\d+)${vt}\$" [$candidate getName] -> other]
                && $other > $drive && ($best eq "" || $other < $best_drive)} {
                if {[llength [get_lib_cells -quiet */[$candidate getName]]]
                    && ![clock_slew_barred $master [$candidate getName]]} {
                    set best [$candidate getName]
                    set best_drive $other
                }
            }
        }
    }
    return $best
}

proc upsize_clock_slew_drivers {spef limit_ps report} {
    global eco_dir
    set found $eco_dir/clock_slew.txt
    set script $eco_dir/clock_slew_typical.tcl
    set file [open $script w]
    puts $file {source flow/scripts/open.tcl}
    puts $file [list foreach lib $::env(TYPICAL_LIBS) {read_liberty $lib}]
    puts $file [list read_db $::env(INPUT_DB)]
    puts $file [list read_spef $spef]
    puts $file {set ::clock_tree_built 1}
    puts $file [list read_sdc $::env(SDC)]
    puts $file "set out \[open [list $found] w\]"
    puts $file {foreach pin [all_registers -clock_pins] {
    puts $out [list [get_full_name $pin] [get_property $pin slew_max]]
}
close $out}
    close $file
    puts [exec [info nameofexecutable] -no_splash -exit $script 2>@1]

    set file [open $found]
    set pins [split [string trim [read $file]] "\n"]
    close $file
    if {![llength $pins]} {
        error "eco_clock_slew: the typical session read no register clock pin"
    }
    set worst {}
    foreach entry $pins {
        lassign $entry name slew
        if {![string is double -strict $slew]} {
            error "eco_clock_slew: no slew read at $name: $entry"
        }
        lappend worst [list $name $slew]
    }
    set worst [lsort -real -decreasing -index 1 $worst]
    set out [open $report w]
    puts $out "# Register clock pins at the typical corner on the round's extraction, bar $limit_ps ps"
    puts $out "# [llength $worst] pins; the ten highest:"
    foreach entry [lrange $worst 0 9] {
        puts $out [format "%-70s %7.2f ps" {*}$entry]
    }

    set block [ord::get_db_block]
    set resized {}
    foreach entry $worst {
        lassign $entry name slew
        if {$slew <= $limit_ps} {
            break
        }
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {![llength $pin]} {
            error "eco_clock_slew: pin $name not found"
        }
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "eco_clock_slew: $name at $slew ps is not driven by a cell"
        }
        if {[$driver getName] in $resized} {
            continue
        }
        set master [[$driver getMaster] getName]
        set stronger [clock_slew_stronger $master]
        if {$stronger eq ""} {
            error "eco_clock_slew: $name at $slew ps, its driver [$driver getName] ($master) has no stronger cell"
        }
        set cell [get_cells [string map {[ \\[ ] \\]} [$driver getName]]]
        set kept [$driver isDoNotTouch]
        $driver setDoNotTouch 0
        replace_cell $cell [lindex [get_lib_cells */$stronger] 0]
        $driver setDoNotTouch $kept
        lappend resized [$driver getName]
        puts $out [format "%s at %.2f ps: %s from %s to %s" $name $slew [$driver getName] $master $stronger]
        puts [format "eco_clock_slew: %s at %.2f ps, %s from %s to %s" $name $slew [$driver getName] $master $stronger]
    }
    puts $out "# [llength $resized] drivers resized"
    close $out
    puts "eco_clock_slew: [llength $resized] clock drivers resized, worst pin [lindex $worst 0]"
    return $resized
}
