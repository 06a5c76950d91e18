# Setup and hold repair with the tree's latencies
source flow/scripts/open.tcl
open_stage

set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_skew > $level/reports/6_cts.skew.txt
# The top reads the tile's insertion delay from this report: slow corner alone.
report_clock_latency -scenes slow > $level/reports/6_cts.latency.txt

# Scan enable and test mode were constants until now, so no stage has
# buffered them yet: scan_en alone reaches every scan flop.
set wire_cap [expr {[info exists ::env(REPAIR_MAX_WIRE_UM)] ? [list -max_wire_length $::env(REPAIR_MAX_WIRE_UM)] : {}}]
repair_design_free {*}$wire_cap
detailed_placement

repair_timing -setup -repair_tns 100
# The top's hold repair needs more buffers than the default cap of a fifth
# of the instance count: its input ports have a minimum delay of 0, and
# every SRAM input needs several.
set buffer_cap [expr {[info exists ::env(HOLD_MAX_BUFFER_PERCENT)] ? $::env(HOLD_MAX_BUFFER_PERCENT) : 20}]
# A level may free the kit's delay cells (HB1xp67 to HB4xp67, which the
# xp pattern of the cell choice bars) for hold repair alone: with BUFx2 only,
# the top's hold repair strung 16,803 buffers, 11,233 of them in chains of
# about four ahead of 4,159 flops.
if {[info exists ::env(HOLD_DELAY_CELLS)] && $::env(HOLD_DELAY_CELLS)} {
    unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent $buffer_cap
set_dont_use $::env(DONT_USE)
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

source flow/scripts/report.tcl
report_stage 6_cts

write_db $level/6_3_cts.odb
