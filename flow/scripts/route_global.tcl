# Global route, then repair with the routes' parasitics
source flow/scripts/open.tcl
open_stage

set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_wire_rc -clock -layer M5

# The tree gives its root nets a non-default rule of double spacing. Where
# global routing cannot clear its overflow it drops those rules one net at a
# time, and starts its rounds again after each: at the top that took hours.
if {[info exists ::env(DROP_CLOCK_NDR)] && $::env(DROP_CLOCK_NDR)} {
    set dropped 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
            incr dropped
        }
    }
    puts "route_global: non-default rules taken off $dropped nets"
}

# Overflow stops the stage, so that detailed routing starts only from a
# clean plan, unless the level's settings allow it for a first pass.
set reports $level/reports
set rounds [expr {[info exists ::env(GRT_ROUNDS)] ? $::env(GRT_ROUNDS) : 30}]
set allow [expr {[info exists ::env(GRT_ALLOW_CONGESTION)] && $::env(GRT_ALLOW_CONGESTION) ? "-allow_congestion" : ""}]
global_route -congestion_iterations $rounds {*}$allow -congestion_report_file $reports/7_congestion.rpt -verbose

estimate_parasitics -global_routing
source flow/scripts/report.tcl
report_stage 7_grt_before_repair

# Timing repair on the global routes. Electrical repair is left to the
# placement stage on the tile: here it took over 15 minutes without ending.
# A level may ask for it: at the top, tile outputs, reset synchronizers and
# merge registers read 0.5 to 1 ns of slew on their global routes
# (top-grt-17). The placement's cap on wire length holds here too: without
# it, a BUFx24 drove tile 0's miss_req_ready through 49.8 fF of wire, with
# 610 ps of slew at the pin and -59.3 ps of setup (top-grt-18). Repeaters
# are legalized within the level's reach.
set reach [expr {[info exists ::env(PLACE_REACH_UM)] ? [list -max_displacement [list $::env(PLACE_REACH_UM) $::env(PLACE_REACH_UM)]] : {}}]
if {[info exists ::env(GRT_REPAIR_DESIGN)] && $::env(GRT_REPAIR_DESIGN)} {
    set wire_cap [expr {[info exists ::env(REPAIR_MAX_WIRE_UM)] ? [list -max_wire_length $::env(REPAIR_MAX_WIRE_UM)] : {}}]
    repair_design_free {*}$wire_cap
}
if {![info exists ::env(GRT_REPAIR)] || $::env(GRT_REPAIR)} {
    repair_timing -setup -repair_tns 100
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
    detailed_placement {*}$reach
} else {
    puts "route_global: no repair at global route in this level's settings"
}
global_connect

# The repaired database is routed again from scratch in a session of its own
# (route_global_again.tcl): on the tile, with M2 and M3 held back for pin
# access, incremental global routing of the repaired nets ran for over 25
# minutes without an end.
write_db $level/7_1_repaired.odb
