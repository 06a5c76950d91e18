# Timing and area figures of a stage, at the slow corner with OCV

proc report_stage {name} {
    set reports $::env(LEVEL_DIR)/reports
    report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/$name.setup.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$name.electrical.txt

    # worst endpoints with the cells on their paths
    set paths [open $reports/$name.paths.txt w]
    foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
        set start ""
        set cells 0
        foreach pin [lreverse [[$path_end path] pins]] {
            if {[sta::is_clock $pin]} {
                continue
            }
            if {$start eq ""} {
                set start [get_full_name $pin]
            }
            if {[$pin is_driver]} {
                incr cells
            }
        }
        puts $paths [format "%8s ps %3d cells  %s -> %s" [sta::format_time [$path_end slack] 1] $cells \
            $start [get_full_name [$path_end pin]]]
    }
    close $paths

    set block [ord::get_db_block]
    set cells 0
    set slvt 0
    set flops 0
    set area 0.0
    set occupied 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        # fillers and decaps, which go in after routing, are free room
        if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
            continue
        }
        set occupied [expr {$occupied + [$master getWidth] * [$master getHeight] / 1e6}]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
            continue
        }
        incr cells
        set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
        if {[string match SDF* [$master getName]]} {
            incr flops
        }
    }
    set core [$block getCoreArea]
    set utilization [expr {100.0 * $occupied / ([$core dx] * [$core dy] / 1e6)}]

    set wns [expr {min(0.0, [sta::worst_slack_cmd max])}]
    set hold_wns [expr {min(0.0, [sta::worst_slack_cmd min])}]
    set summary [open $reports/$name.summary.txt w]
    foreach line [list \
        [format "wns_ps %.1f" [sta::time_sta_ui $wns]] \
        [format "tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] \
        [format "hold_wns_ps %.1f" [sta::time_sta_ui $hold_wns]] \
        "cells $cells" \
        "scan_flops $flops" \
        [format "slvt_pct %.1f" [expr {100.0 * $slvt / max($cells, 1)}]] \
        [format "cell_area_um2 %.0f" $area] \
        [format "utilization_pct %.1f" $utilization]] {
        puts "$name: $line"
        puts $summary $line
    }
    close $summary
}
