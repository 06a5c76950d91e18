# Global route of the database that timing repair left, from scratch
source flow/scripts/open.tcl
open_stage

set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_wire_rc -clock -layer M5

# Without repair the first route stands: its guides are in the database.
# On the tile at its 62% outline, 30 rounds left 12 overflow at the capsule
# pins' corner after hold repair, one track each in eight cells.
set reports $level/reports
if {![info exists ::env(GRT_REPAIR)] || $::env(GRT_REPAIR)} {
    global_route -congestion_iterations 100 -congestion_report_file $reports/7_congestion_repaired.rpt -verbose
}

# Hold again on the new routes. On the tile at its 62% outline the clock
# nets of the capsule slots detoured round the congested pin corner, and
# ten of their registers missed hold by up to 33 ps. Their hold buffers go
# in incrementally: with a margin, 143 buffers went into that corner, and a
# second route from scratch dropped the tree's rules net by net without an
# end (tile-grt-06).
#
# The margin is small but not nil: with none, the extracted wires of the
# routed tile read two scan links at -3.9 and -1.1 ps (tile-route-08).
if {![info exists ::env(GRT_REPAIR)] || $::env(GRT_REPAIR)} {
    estimate_parasitics -global_routing
    set hold [sta::worst_slack_cmd min]
    set hold_margin [expr {[info exists ::env(GRT_HOLD_MARGIN_PS)] ? $::env(GRT_HOLD_MARGIN_PS) : 0}]
    if {[sta::time_sta_ui $hold] < $hold_margin} {
        puts "route_global_again: hold [sta::format_time $hold 1] ps on the new routes, repaired to a margin of $hold_margin ps"
        global_route -start_incremental
        repair_timing -hold -hold_margin $hold_margin
        detailed_placement
        global_route -end_incremental -allow_congestion -congestion_report_file $reports/7_congestion_hold.rpt
    }
}

# ASAP7's technology LEF has no antenna rules, so this inserts no diode.
repair_antennas
global_connect

estimate_parasitics -global_routing
source flow/scripts/report.tcl
report_stage 7_grt

write_db $level/7_1_grt.odb
