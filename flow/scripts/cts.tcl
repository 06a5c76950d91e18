# Clock tree
source flow/scripts/open.tcl
open_stage

set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# The platform's clock wire resistance is M2's. The tree runs on M4 and M5,
# and with M5's figure the builder places fewer and larger buffers.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -balance_levels
repair_clock_nets
detailed_placement
global_connect

write_db $level/6_1_tree.odb
