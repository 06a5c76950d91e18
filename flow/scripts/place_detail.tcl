# Port buffers, design repair, legalization and setup repair at the slow corner
source flow/scripts/open.tcl
open_stage

set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# Buffers that repair drops on long top-level wires can land over a tile,
# up to 45 um from the nearest row, beyond the legalizer's default reach.
# Where the top's channels are blocked, a cell that global placement left
# over a tile can be further still from a free row (PLACE_REACH_UM).
set reach [expr {[info exists ::env(PLACE_REACH_UM)] ? $::env(PLACE_REACH_UM) : 60}]
set reach [list $reach $reach]

# electrical repair
buffer_ports -inputs -outputs
repair_design
detailed_placement -max_displacement $reach
estimate_parasitics -placement

# setup repair, then legalize what it moved
repair_timing -setup -repair_tns 100
detailed_placement -max_displacement $reach
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# supplies of the port and repair buffers
global_connect

source flow/scripts/report.tcl
report_stage 5_place

write_db $level/5_3_place.odb
