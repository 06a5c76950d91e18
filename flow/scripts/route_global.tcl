# Global route, then repair with the routes' parasitics
source flow/scripts/open.tcl
open_stage

set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_wire_rc -clock -layer M5

# Overflow stops the stage: detailed routing starts only from a clean plan.
set reports $level/reports
global_route -congestion_iterations 30 -congestion_report_file $reports/7_congestion.rpt -verbose

estimate_parasitics -global_routing
source flow/scripts/report.tcl
report_stage 7_grt_before_repair

# Timing repair on the global routes. Electrical repair is left to the
# placement stage: here it took over 15 minutes on the tile without ending.
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS)
detailed_placement
global_connect

# The repaired database is routed again from scratch in a session of its own
# (route_global_again.tcl): on the tile, with M2 and M3 held back for pin
# access, incremental global routing of the repaired nets ran for over 25
# minutes without an end.
write_db $level/7_1_repaired.odb
