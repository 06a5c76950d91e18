# Setup slack at SS of every tile's stream runs, on a global-routed top
source flow/scripts/open.tcl
open_stage

set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer M5
estimate_parasitics -global_routing

# Each run is timed through its tile pins: capsules and storage completions
# end at the tile's inputs, descriptors and completion entries start at its
# outputs. The slice at the die edge is the other end.
set out [open $::env(STREAM_RUNS_REPORT) w]
file delete $::env(STREAM_RUNS_REPORT).paths
set worst {}
puts $out [format "%-6s %-6s %10s  %s" tile stream slack_ps "worst path"]
foreach k {0 1 2 3 4 5 6 7} {
    foreach stream {cap stc dsc cqe} {
        set pins [get_pins -quiet "g_tile\\\[$k\\\].u_tile/${stream}_*"]
        if {![llength $pins]} {
            error "stream_runs: tile $k has no ${stream}_* pins"
        }
        set path_end [lindex [find_timing_paths -path_delay max -through $pins -group_path_count 1] 0]
        if {$path_end eq ""} {
            error "stream_runs: no timed path through tile $k's ${stream}_* pins"
        }
        set start ""
        foreach pin [lreverse [[$path_end path] pins]] {
            if {![sta::is_clock $pin]} {
                set start [get_full_name $pin]
                break
            }
        }
        puts $out [format "%-6s %-6s %10.1f  %s -> %s" $k $stream [sta::time_sta_ui [$path_end slack]] \
            $start [get_full_name [$path_end pin]]]
        lappend worst [list [sta::time_sta_ui [$path_end slack]] $pins]
    }
}
close $out

# the three worst runs in full
foreach run [lrange [lsort -real -index 0 $worst] 0 2] {
    report_checks -path_delay max -through [lindex $run 1] -fields {slew cap fanout} -digits 1 \
        >> $::env(STREAM_RUNS_REPORT).paths
}
