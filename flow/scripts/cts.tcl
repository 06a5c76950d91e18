# Clock tree
source flow/scripts/open.tcl
open_stage

set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# The platform's clock wire resistance is M2's. The tree runs on M4 and M5,
# and with M5's figure the builder places fewer and larger buffers.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# the clock port behind a net, through buffers alone
proc clock_port_through_buffers {net} {
    while {[llength [$net getBTerms]] == 0} {
        set source ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set source [$iterm getInst]
            }
        }
        if {$source eq "" || ![string match BUF* [[$source getMaster] getName]]} {
            return ""
        }
        set net [[$source findITerm A] getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

# SRAM clock pins leave the clock net until the register tree stands, since
# the tree builder would give them a macro tree of their own, clocked far
# from the flops that launch and take their data.
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set pin [$inst findITerm clk]
        lappend srams [list $pin [clock_port_through_buffers [$pin getNet]]]
        $pin disconnect
    }
}

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -balance_levels
repair_clock_nets

# Each SRAM joins the nearest leaf net that comes from its own clock port
# through buffers alone, so that it is neither gated nor on another clock.
foreach sram $srams {
    lassign $sram pin port
    lassign [$pin getAvgXY] - x y
    set best ""
    set best_distance 1e18
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} {
            continue
        }
        lassign [[$inst findITerm CLK] getAvgXY] - flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$distance < $best_distance} {
            set leaf [[$inst findITerm CLK] getNet]
            if {[clock_port_through_buffers $leaf] eq $port} {
                set best $leaf
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "cts: no ungated leaf of $port for [[$pin getInst] getName]"
    }
    $pin connect $best
    puts [format "cts: %s clocked from %s, %.1f um away" [[$pin getInst] getName] [$best getName] [expr {$best_distance / 1000.0}]]
}
detailed_placement
global_connect

write_db $level/6_1_tree.odb
