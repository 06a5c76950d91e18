# Timing of one level from its hand-off views, one mode and one corner a session
set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set out_dir $::env(OUT)
file mkdir $out_dir
set started [clock seconds]

proc stop {message} {
    puts "FAIL  $message"
    puts "level timing $::level $::mode $::corner: stopped"
    exit 1
}

proc need {path what} {
    if {![file isfile $path]} {
        stop "no $what at $path"
    }
}

proc elapsed {} {
    return "[expr {[clock seconds] - $::started}] s"
}

# libraries
suppress_msg 1212
foreach library $::env(LIBS) {
    need $library "Liberty file"
    read_liberty $library
}

# netlist
# Without black boxes, a cell that no library defines stops the link
# instead of leaving a hole in the timing graph.
need $::env(NETLIST) netlist
read_verilog $::env(NETLIST)
if {[catch {link_design -no_black_boxes $level} message]} {
    stop "$level does not link: $message"
}
set unlinked {}
foreach instance [sta::network_leaf_instances] {
    if {[$instance liberty_cell] eq "NULL"} {
        lappend unlinked [get_full_name $instance]
    }
}
if {[llength $unlinked]} {
    stop "[llength $unlinked] instances have no library cell, first [lindex $unlinked 0]"
}
puts "netlist: [llength [sta::network_leaf_instances]] cells, [elapsed]"

# parasitics
# The timer takes net paths with the divider that the file declares.
proc read_parasitics {} {
    set path $::env(SPEF)
    need $path SPEF
    set stream [open $path]
    set divider ""
    while {[gets $stream line] >= 0 && ![string match {\*D_NET*} $line]} {
        if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
            break
        }
    }
    close $stream
    if {$divider eq ""} {
        stop "$path has no *DIVIDER line"
    }
    sta::set_path_divider $divider
    set status [catch {read_spef $path} message]
    sta::set_path_divider /
    if {$status} {
        stop "read_spef $path: $message"
    }
}
read_parasitics
puts "parasitics: $::env(SPEF), [elapsed]"

# constraints, with the analysis settings of the sign-off timing check
set ::clock_tree_built 1
if {[catch {source $::env(SDC)} message]} {
    stop "$::env(SDC): $message"
}
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
set_cmd_units -time ps -capacitance fF
puts "constraints: $::env(SDC), [elapsed]"

# The SDC asks for clock arrivals before its set_load, and the timer keeps
# the reduced models that it made then, so the parasitics are read again.
read_parasitics

# drivers without parasitics
# A driver whose net reaches no load (a clock tree's dummy load, an unused
# input port) has nothing to annotate. Any other one means that the SPEF
# and the netlist do not match.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $text -> missing]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    stop "cannot read report_parasitic_annotation"
}
set loaded {}
set listed ""
foreach line [split $text \n] {
    set name [string trim $line]
    if {[regexp {^Found \d+ (partially )?unannotated} $name -> partly]} {
        set listed [expr {$partly eq "" ? "missing" : "partial"}]
        continue
    }
    if {$name eq "" || $listed ne "missing"} {
        continue
    }
    set pin [sta::get_port_pin_error pin $name]
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            if {[[$edges next] role] eq "wire"} {
                lappend loaded $name
            }
        }
        $edges finish
    }
}
set loaded [lsort -unique $loaded]
if {[llength $loaded]} {
    stop "[llength $loaded] loaded drivers have no parasitics in $::env(SPEF), first [lindex $loaded 0]"
}
if {$partial} {
    stop "$partial drivers have parasitics that miss some of their loads"
}
puts "parasitics: $missing drivers without parasitics, none of them with a load"

# mean clock arrival at the registers, from which the port budgets count
if {[info commands mean_clock_arrival] eq ""} {
    stop "$::env(SDC) does not source the port budgets' clock arrival procedures"
}
set arrivals {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    lappend arrivals "$name [format %.1f [mean_clock_arrival $name]] ps"
}

# registers without a clock and endpoints without a check
sta::redirect_string_begin
check_setup -verbose -no_clock -unconstrained_endpoints
set setup_text [sta::redirect_string_end]
set unclocked 0
set unconstrained 0
foreach line [split $setup_text \n] {
    if {[regexp {There (?:is|are) (\d+) unclocked register} $line -> count]} {
        set unclocked $count
    } elseif {[regexp {There (?:is|are) (\d+) unconstrained endpoint} $line -> count]} {
        set unconstrained $count
    } elseif {[string trim $line] ne "" && ![regexp {^\s+\S+$} $line]} {
        stop "check_setup: cannot read '$line'"
    }
}
set file [open $out_dir/unchecked.txt w]
puts -nonewline $file $setup_text
close $file

# each path group, setup then hold
set table [open $out_dir/summary.tsv w]
puts $table [join {level mode corner check group endpoints violating worst_ps total_ps startpoint endpoint} \t]
set paths_report $out_dir/paths.rpt
file delete $paths_report
set lines {}
foreach {side check} {max setup min hold} {
    sta::worst_slack_cmd $side
    foreach group [lsort [sta::path_group_names]] {
        set ends [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 100000000 \
            -endpoint_path_count 1]
        if {![llength $ends]} {
            continue
        }
        set worst ""
        set total 0.0
        set violating 0
        foreach path_end $ends {
            set slack [get_property $path_end slack]
            if {![string is double -strict $slack]} {
                stop "$group $check: slack '$slack' is no number"
            }
            if {$slack < 0} {
                incr violating
                set total [expr {$total + $slack}]
            }
            if {$worst eq "" || $slack < [get_property $worst slack]} {
                set worst $path_end
            }
        }
        set start [get_full_name [get_property $worst startpoint]]
        set end [get_full_name [get_property $worst endpoint]]
        set slack [get_property $worst slack]
        puts $table [join [list $level $mode $corner $check $group [llength $ends] $violating \
            [format %.1f $slack] [format %.1f $total] $start $end] \t]
        lappend lines [format "%-5s %-14s %9d %9d %10.1f %12.1f  %s to %s" $check $group [llength $ends] $violating \
            $slack $total $start $end]
        sta::redirect_file_append_begin $paths_report
        report_checks -path_group [list $group] -path_delay $side -group_path_count 3 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1
        sta::redirect_file_end
    }
}
close $table
if {![llength $lines]} {
    stop "no path group holds a timed path"
}

# Input and output delays that refer to a register's clock pin (the port
# budgets from the mean clock arrival) appear here with that pin by name.
write_sdc -no_timestamp -digits 3 $out_dir/effective.sdc

set summary [open $out_dir/summary.txt w]
puts $summary "generated by checks/handoff/level_timing.tcl: $level, mode $mode, corner $corner"
puts $summary "netlist $::env(NETLIST)"
puts $summary "parasitics $::env(SPEF)"
puts $summary "constraints $::env(SDC)"
puts $summary ""
puts $summary [format "%-5s %-14s %9s %9s %10s %12s  %s" check group endpoints violating worst_ps total_ps "worst path"]
foreach line $lines {
    puts $summary $line
}
puts $summary ""
puts $summary "mean clock arrival at the registers: [join $arrivals {, }]"
puts $summary "unclocked register clock pins: $unclocked"
puts $summary "endpoints without a timing check: $unconstrained"
close $summary

puts "level timing $level $mode $corner: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
    hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps,\
    [sta::endpoint_violation_count max] and [sta::endpoint_violation_count min] violating endpoints, [elapsed]"
