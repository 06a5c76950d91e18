# Timing-driven global placement
source flow/scripts/open.tcl
open_stage

set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Timing-driven placement adds buffers, which need their supplies.
global_connect

write_db $level/5_1_global.odb
