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

# Top only: one tie cell for each load, beside it. A single tie cell drove
# the tile_id pins of all eight tiles and four spare scan outputs, a net
# across the whole die (top-cts-05).
if {[info exists ::env(SEPARATE_TIES)] && $::env(SEPARATE_TIES)} {
    foreach port {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
        repair_tie_fanout -separation 1 [get_lib_pins */$port]
    }
}

# Top only: a buffer on every tile output, beside its pin. repair_design
# leaves nets that a hardened block drives as they are, and the completion
# entries of tile 3 ran 320 um to their slices unbuffered, slewed to 1.2 ns
# (top-cts-05).
if {[info exists ::env(BUFFER_BLOCK_OUTPUTS)]} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set buffered 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $::env(BUFFER_BLOCK_OUTPUTS)} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
                continue
            }
            lassign [$iterm getAvgXY] - x y
            insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$net getName]] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name block_out -net_name block_out
            incr buffered
        }
    }
    puts "place_detail: $buffered outputs of $::env(BUFFER_BLOCK_OUTPUTS) buffered"
}

# A level may cap the wire between repeaters, so that long top-level runs
# get repeaters for delay as well as for slew.
set wire_cap [expr {[info exists ::env(REPAIR_MAX_WIRE_UM)] ? [list -max_wire_length $::env(REPAIR_MAX_WIRE_UM)] : {}}]
repair_design {*}$wire_cap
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
