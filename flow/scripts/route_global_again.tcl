# Global route of the database that timing repair left, from scratch
source flow/scripts/open.tcl
open_stage

set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_wire_rc -clock -layer M5

# Each cell's master, to find what a repair added or resized
proc cell_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# Legalizes the cells that a repair added or resized, with every other cell
# held in place, and returns their count.
proc legalize_changed {masters} {
    set locked {}
    set changed 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
            incr changed
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    if {$changed} {
        detailed_placement {*}[expr {[info exists ::env(PLACE_REACH_UM)] ? [list -max_displacement [list $::env(PLACE_REACH_UM) $::env(PLACE_REACH_UM)]] : {}}]
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    puts "route_global_again: $changed new or resized cells legalized, [llength $locked] others held in place"
    return $changed
}

# The next route runs in a session of its own: a second global_route in
# one session started from 5% more usage than the first and ended with 121
# overflow (tile-grt-08).
proc route_again {pass} {
    set held $::level/7_1_held.odb
    write_db $held
    set ::env(INPUT_DB) $held
    set ::env(GRT_HOLD_PASS) $pass
    puts [exec [info nameofexecutable] -no_splash -exit $::script 2>@1]
    file delete $held
    exit 0
}
set script [info script]

# Without repair the first route stands: its guides are in the database.
# On the tile at its 62% outline, 30 rounds left 12 overflow at the capsule
# pins' corner after hold repair, one track each in eight cells.
set reports $level/reports
if {![info exists ::env(GRT_REPAIR)] || $::env(GRT_REPAIR)} {
    global_route -congestion_iterations 100 -congestion_report_file $reports/7_congestion_repaired.rpt -verbose
}

# Hold again on the new routes. On the tile at its 62% outline the clock
# nets of the capsule slots detoured round the congested pin corner, and
# ten of their registers missed hold by up to 33 ps (tile-grt-06).
#
# The margin is small but not nil: with none, the extracted wires of the
# routed tile read two scan links at -3.9 and -1.1 ps (tile-route-08).
#
# The hold cells go in with every other cell locked, and the design is then
# routed again from scratch in a session of its own. An incremental route of the new cells' nets
# ended congested and left no routes to extract, both with the whole tile
# legalized (cells moved up to 37.6 um) and with only the 42 new or resized
# cells legalized (tile-grt-08).
if {![info exists ::env(GRT_REPAIR)] || $::env(GRT_REPAIR)} {
    estimate_parasitics -global_routing
    # A level may give registers whose scan input comes from another clock
    # leaf, a port or a block (scan_links.tcl) this much more hold margin, as
    # clock uncertainty at their clock pins, which takes the place of the
    # clock's own there.
    if {[info exists ::env(GRT_CROSS_LEAF_HOLD_PS)] && ![info exists ::env(GRT_HOLD_PASS)]} {
        set file [open $::env(SDC)]
        set text [read $file]
        close $file
        if {![regexp {set_clock_uncertainty -hold (\S+) \[get_clocks clk\]} $text -> uncertainty]} {
            error "route_global_again: no hold uncertainty for clk in $::env(SDC)"
        }
        source flow/scripts/scan_links.tcl
        set pins [cross_leaf_scan_clock_pins]
        set_clock_uncertainty -hold [expr {$uncertainty + $::env(GRT_CROSS_LEAF_HOLD_PS)}] $pins
        puts "route_global_again: [llength $pins] registers with a scan input from another clock leaf, a port or a block\
            get $::env(GRT_CROSS_LEAF_HOLD_PS) ps more hold margin"
    }
    set hold [sta::worst_slack_cmd min]
    set hold_margin [expr {[info exists ::env(GRT_HOLD_MARGIN_PS)] ? $::env(GRT_HOLD_MARGIN_PS) : 0}]
    set pass [expr {[info exists ::env(GRT_HOLD_PASS)] ? $::env(GRT_HOLD_PASS) : 1}]
    if {$pass > 1} {
        puts "route_global_again: hold [sta::format_time $hold 1] ps on route $pass, after hold repair"
    }
    if {$pass == 1 && [sta::time_sta_ui $hold] < $hold_margin} {
        puts "route_global_again: hold [sta::format_time $hold 1] ps on the new routes, repaired to a margin of $hold_margin ps"
        set masters [cell_masters]
        repair_timing -hold -hold_margin $hold_margin
        legalize_changed $masters
        route_again 2
    }
    # A level may repair slew once more on the routes that follow hold
    # repair (or on these routes, where hold needed none). On top-route-07, 15 pins of completion merge 1's input
    # registers read up to 0.426 ns against 0.320 ns at sign-off: their
    # drivers had met the limit on the first routes, before the repair's
    # cells were legalized and everything was routed again.
    if {$pass <= 2 && [info exists ::env(GRT_FINAL_REPAIR_DESIGN)] && $::env(GRT_FINAL_REPAIR_DESIGN)} {
        set masters [cell_masters]
        set wire_cap [expr {[info exists ::env(REPAIR_MAX_WIRE_UM)] ? [list -max_wire_length $::env(REPAIR_MAX_WIRE_UM)] : {}}]
        repair_design_free {*}$wire_cap
        if {[legalize_changed $masters]} {
            route_again 3
        }
    }
}

# ASAP7's technology LEF has no antenna rules, so this inserts no diode.
repair_antennas
global_connect

estimate_parasitics -global_routing
source flow/scripts/report.tcl
report_stage 7_grt

write_db $level/7_1_grt.odb
