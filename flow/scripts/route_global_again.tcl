# Global route of the database that timing repair left, from scratch
source flow/scripts/open.tcl
open_stage

set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_wire_rc -clock -layer M5

# Without repair the first route stands: its guides are in the database.
set reports $level/reports
if {![info exists ::env(GRT_REPAIR)] || $::env(GRT_REPAIR)} {
    global_route -congestion_iterations 30 -congestion_report_file $reports/7_congestion_repaired.rpt -verbose
}

# ASAP7's technology LEF has no antenna rules, so this inserts no diode.
repair_antennas
global_connect

estimate_parasitics -global_routing
source flow/scripts/report.tcl
report_stage 7_grt

write_db $level/7_1_grt.odb
