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
#
# An output that the block ties off carries its value in the block's timing
# view (function "0" or "1"), and repair_design leaves a constant net as it
# is. Tile 3's tied completion-entry bits ran 165 to 224 um from the buffer
# beside the tile to their slice unrepeated and read up to 471 ps of slew at
# the slow corner against 320 (top-signoff-07). Such a net gets repeaters
# here, evenly along the line from the tile's pin to its loads, so that no
# stretch is longer than TIED_REPEATER_UM.
proc tied_outputs {master} {
    set tied [dict create]
    foreach lib $::env(MACRO_LIBS) {
        if {![string match */${master}_*.lib $lib]} {
            continue
        }
        set file [open $lib]
        set text [read $file]
        close $file
        foreach {- pin value} [regexp -all -inline {pin\("([^"]+)"\) \{\s*direction : output;\s*function : "([01])";} $text] {
            dict set tied $pin $value
        }
    }
    return $tied
}
proc repeat_tied_output {net x0 y0} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set loads 0
    set x1 0
    set y1 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] - x y
            set x1 [expr {$x1 + $x}]
            set y1 [expr {$y1 + $y}]
            incr loads
        }
    }
    if {$loads == 0} {
        return 0
    }
    set x1 [expr {double($x1) / $loads}]
    set y1 [expr {double($y1) / $loads}]
    set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
    set count [expr {int(ceil($length / $::env(TIED_REPEATER_UM))) - 1}]
    for {set i 1} {$i <= $count} {incr i} {
        set f [expr {double($i) / ($count + 1)}]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$net getName]] \
            -location [list [expr {($x0 + $f * ($x1 - $x0)) / $dbu}] [expr {($y0 + $f * ($y1 - $y0)) / $dbu}]] \
            -buffer_name tied_rep -net_name tied_rep
    }
    return [expr {max($count, 0)}]
}
if {[info exists ::env(BUFFER_BLOCK_OUTPUTS)]} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set buffered 0
    set repeaters 0
    set tied [tied_outputs $::env(BUFFER_BLOCK_OUTPUTS)]
    if {[dict size $tied] == 0} {
        error "place_detail: the timing view of $::env(BUFFER_BLOCK_OUTPUTS) ties no output off"
    }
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
            if {[dict exists $tied [[$iterm getMTerm] getName]]} {
                incr repeaters [repeat_tied_output $net $x $y]
            }
        }
    }
    puts "place_detail: $buffered outputs of $::env(BUFFER_BLOCK_OUTPUTS) buffered,\
        $repeaters repeaters on its tied outputs"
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
