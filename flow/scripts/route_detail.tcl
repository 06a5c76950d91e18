# Detailed route
source flow/scripts/open.tcl
open_stage

set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

source flow/scripts/route_detail_procs.tcl
set added_blockages [block_master_for_router]

set reports $level/reports

# A level may cap the router's passes for a first, dirty pass.
set passes [expr {[info exists ::env(DRT_END_ITER)] ? $::env(DRT_END_ITER) : 64}]
detailed_route -output_drc $reports/7_drc.rpt -droute_end_iter $passes -verbose 1

# Fillers follow in a stage of their own (route_fill.tcl), so that the
# routed database is kept whatever happens after it.
if {[llength $added_blockages]} {
    restore_abstract $level $::env(INPUT_DB)
} else {
    write_db $level/7_2_routed.odb
}
