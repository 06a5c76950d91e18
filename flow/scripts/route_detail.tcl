# Detailed route
source flow/scripts/open.tcl
open_stage

set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# A level may block whole layers over a hardened block for the detailed
# router, which global routing saw open in strips along the pin edges
# (abstract_lef.py). With the strips open, the router found no access point
# for some of the tile's M4 pins (DRT-0073, top-build-04); over a tile
# blocked whole on M4 and M5, it reached every pin from outside (top-route-02).
if {[info exists ::env(DRT_BLOCKED_MASTER)]} {
    set master [[ord::get_db] findMaster $::env(DRT_BLOCKED_MASTER)]
    foreach layer $::env(DRT_BLOCKED_LAYERS) {
        odb::dbBox_create $master [[ord::get_db_tech] findLayer $layer] 0 0 [$master getWidth] [$master getHeight]
    }
    puts "route_detail: $::env(DRT_BLOCKED_MASTER) blocked whole on $::env(DRT_BLOCKED_LAYERS)"
}
set reports $level/reports

# A level may cap the router's passes for a first, dirty pass.
set passes [expr {[info exists ::env(DRT_END_ITER)] ? $::env(DRT_END_ITER) : 64}]
detailed_route -output_drc $reports/7_drc.rpt -droute_end_iter $passes -verbose 1

# Fillers follow in a stage of their own (route_fill.tcl), so that the
# routed database is kept whatever happens after it.
write_db $level/7_2_routed.odb
