# Detailed route and filler cells
source flow/scripts/open.tcl
open_stage

set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set reports $level/reports

# A level may cap the router's passes for a first, dirty pass.
set passes [expr {[info exists ::env(DRT_END_ITER)] ? $::env(DRT_END_ITER) : 64}]
detailed_route -output_drc $reports/7_drc.rpt -droute_end_iter $passes -verbose 1

# Fillers carry only rails, so they go in after routing.
filler_placement {DECAP.*_ASAP7_75t_L FILLER.*_ASAP7_75t_L}
global_connect
check_placement

write_db $level/7_2_route.odb
