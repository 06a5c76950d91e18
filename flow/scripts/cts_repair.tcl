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
repair_design
detailed_placement

repair_timing -setup -repair_tns 100
# The top's hold repair needs more buffers than the default cap of a fifth
# of the instance count: its input ports have a minimum delay of 0, and
# every SRAM input needs several.
set buffer_cap [expr {[info exists ::env(HOLD_MAX_BUFFER_PERCENT)] ? $::env(HOLD_MAX_BUFFER_PERCENT) : 20}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent $buffer_cap
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

source flow/scripts/report.tcl
report_stage 6_cts

write_db $level/6_3_cts.odb
