# Timing-driven global placement
source flow/scripts/open.tcl
open_stage

set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
# The top's edge slices stand beside their pins, held while the rest is
# placed (edge_slices.tcl).
set held {}
if {[info exists ::env(EDGE_SLICES)]} {
    source flow/scripts/edge_slices.tcl
    set held [place_edge_slices]
}
global_placement -timing_driven -density $::env(PLACE_DENSITY)
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# Timing-driven placement adds buffers, which need their supplies.
global_connect

write_db $level/5_1_global.odb
