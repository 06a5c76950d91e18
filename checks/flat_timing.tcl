# Flat timing of scp_top with every scp_tile copy linked in, one mode and one corner a session
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
file mkdir $out_dir
set failures 0

proc fail {message} {
    global failures
    puts "FAIL  $message"
    incr failures
}

proc stop {message} {
    fail $message
    puts "flat timing $::mode $::corner: stopped, $::failures failure(s)"
    exit 1
}

proc need {path what} {
    if {![file isfile $path]} {
        stop "no $what at $path"
    }
}

set started [clock seconds]

proc elapsed {} {
    return "[expr {[clock seconds] - $::started}] s"
}

# libraries
suppress_msg 1212
foreach library $::env(FLAT_LIBS) {
    need $library "Liberty file"
    read_liberty $library
}

# netlists
# Without black boxes, a cell that no library or netlist defines stops the
# link instead of leaving a hole in the timing graph.
need $::env(TILE_NETLIST) "tile netlist"
need $::env(TOP_NETLIST) "top netlist"
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
sta::redirect_string_begin
set status [catch {link_design -no_black_boxes scp_top} message]
set link_log [sta::redirect_string_end]
puts -nonewline $link_log
if {$status || [catch {sta::network_leaf_instances} leaves]} {
    set reasons [lsort -unique [regexp -all -inline {module \S+ not found} $link_log]]
    if {$status} {
        lappend reasons $message
    }
    stop "scp_top does not link: [join $reasons {, }]"
}
set unlinked {}
foreach instance $leaves {
    if {[$instance liberty_cell] eq "NULL"} {
        lappend unlinked [get_full_name $instance]
    }
}
if {[llength $unlinked]} {
    stop "[llength $unlinked] instances have no library cell, first [lindex $unlinked 0]"
}
set tiles [get_cells -quiet -filter "ref_name == scp_tile" *]
if {![llength $tiles]} {
    stop "scp_top holds no scp_tile instance"
}
foreach tile $tiles {
    if {[$tile is_leaf]} {
        stop "[get_full_name $tile] is not linked to the tile netlist"
    }
}
puts "netlists: [llength $leaves] cells, [llength $tiles] tiles, [elapsed]"

# parasitics
proc annotation {{list ""}} {
    sta::redirect_string_begin
    report_parasitic_annotation {*}$list
    set text [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $text -> missing]
        || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        stop "cannot read report_parasitic_annotation"
    }
    return [list $missing $partial $text]
}

# The timer takes instance and net paths with the divider that the file
# declares, so the divider is switched to it for each read.
proc read_parasitics {path args} {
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
    set status [catch {read_spef {*}$args $path} message]
    sta::set_path_divider /
    if {$status} {
        stop "read_spef [join $args] $path: $message"
    }
}

proc annotate {path args} {
    set before [lindex [annotation] 0]
    read_parasitics $path {*}$args
    set after [lindex [annotation] 0]
    set words [string trim "$path [join $args]"]
    if {$after >= $before} {
        stop "$words annotates no driver ($before unannotated before, $after after)"
    }
    puts "parasitics: $words annotates [expr {$before - $after}] drivers, [elapsed]"
}

annotate $::env(TOP_SPEF)
foreach tile $tiles {
    annotate $::env(TILE_SPEF) -path [get_full_name $tile]
}

# constraints
set ::clock_tree_built 1
if {[catch {source $::env(FLAT_SDC)} message]} {
    stop "$::env(FLAT_SDC): $message"
}
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
puts "constraints: $::env(FLAT_SDC), [elapsed]"

# analysis settings of the sign-off timing check
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The SDC asks for clock arrivals before its set_load, and the timer keeps
# the reduced models that it made then. All parasitics are read again to
# rebuild them with the port loads: the top's alone would cut its nets off
# from their parts inside the tiles.
read_parasitics $::env(TOP_SPEF)
foreach tile $tiles {
    read_parasitics $::env(TILE_SPEF) -path [get_full_name $tile]
}

# drivers left without parasitics
# A driver whose net reaches no load (a clock tree's dummy load, an unused
# input port) has nothing to annotate.
lassign [annotation -report_unannotated] missing partial text
set unloaded 0
set loaded {}
set listed {}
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
    set has_load 0
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            if {[[$edges next] role] eq "wire"} {
                set has_load 1
            }
        }
        $edges finish
    }
    if {$has_load} {
        lappend loaded $name
    } else {
        incr unloaded
    }
}
puts "parasitics: $missing drivers without parasitics, $unloaded of them without a load; $partial partly annotated, [elapsed]"
if {$unloaded + [llength $loaded] != $missing} {
    stop "cannot read the list of report_parasitic_annotation"
}
if {[llength $loaded]} {
    fail "[llength $loaded] loaded drivers have no parasitics, first [lindex $loaded 0]"
}
if {$partial} {
    fail "$partial drivers have parasitics that miss some of their loads"
}

# tile membership of a pin, by name
set tile_names [lmap tile $tiles {get_full_name $tile}]

proc tile_of {pin} {
    set name [get_full_name $pin]
    foreach tile $::tile_names {
        if {[string first $tile/ $name] == 0} {
            return $tile
        }
    }
    return ""
}

proc search {args} {
    find_timing_paths {*}$args -path_delay min_max -group_path_count 10000000 -endpoint_path_count 1
}

# worst path of each scope, direction and side
# Path ends live only until the next search, so each search's worst paths
# are written out and kept as text before the next one starts.
set worst [dict create]
set paths_report $out_dir/paths.rpt
file delete $paths_report
sta::set_report_path_format full_clock_expanded
sta::set_report_path_digits 1

proc keep {found_name scope direction path_end} {
    upvar $found_name found
    set side [$path_end min_max]
    if {![dict exists $found $scope $direction $side]
        || [get_property $path_end slack] < [get_property [dict get $found $scope $direction $side] slack]} {
        dict set found $scope $direction $side $path_end
    }
}

proc settle {found} {
    global worst paths_report
    sta::redirect_file_append_begin $paths_report
    dict for {scope directions} $found {
        dict for {direction sides} $directions {
            dict for {side path_end} $sides {
                sta::report_path_end $path_end
                set slack [get_property $path_end slack]
                if {[dict exists $worst $scope $direction $side]
                    && [lindex [dict get $worst $scope $direction $side] 0] <= $slack} {
                    continue
                }
                set words "[get_full_name [get_property $path_end startpoint]] to [get_full_name [get_property $path_end endpoint]]"
                dict set worst $scope $direction $side [list $slack $words]
            }
        }
    }
    sta::redirect_file_end
}

# whole design
set found [dict create]
foreach path_end [find_timing_paths -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
    keep found scp_top all $path_end
}
settle $found
puts "timing: updated, [elapsed]"

# tile inputs
# Every endpoint behind a tile's inputs lies in that tile, so one search from
# the top's own startpoints gives each tile's worst inbound path.
set top_starts [all_inputs -no_clocks]
foreach pin [all_registers -clock_pins] {
    if {[tile_of $pin] eq ""} {
        lappend top_starts $pin
    }
}
set tile_inputs {}
set tile_outputs [dict create]
foreach tile $tiles {
    foreach pin [get_pins -of_objects $tile] {
        if {[get_property $pin direction] eq "input"} {
            lappend tile_inputs $pin
        } else {
            dict lappend tile_outputs [get_full_name $tile] $pin
        }
    }
}
set found [dict create]
foreach path_end [search -from $top_starts -through $tile_inputs] {
    set tile [tile_of [get_property $path_end endpoint]]
    if {$tile eq ""} {
        keep found scp_top feedthrough $path_end
    } else {
        keep found $tile in $path_end
    }
}
settle $found
puts "boundary: [llength $top_starts] startpoints in the top to [llength $tile_inputs] tile inputs, [elapsed]"

# tile outputs, to the top and back into a tile
# No tile input reaches a tile output without a register, so every path
# through a tile's outputs starts in that tile. The endpoint tells the two
# directions apart, and a round trip into another tile counts for the tile
# that launched it.
foreach tile $tile_names {
    if {![dict exists $tile_outputs $tile]} {
        fail "$tile has no output"
        continue
    }
    set found [dict create]
    foreach path_end [search -through [dict get $tile_outputs $tile]] {
        if {[tile_of [get_property $path_end startpoint]] ne $tile} {
            keep found scp_top feedthrough $path_end
        } elseif {[tile_of [get_property $path_end endpoint]] eq ""} {
            keep found $tile out $path_end
        } else {
            keep found $tile round_trip $path_end
        }
    }
    settle $found
}
puts "boundary: outputs of [llength $tile_names] tiles, [elapsed]"

# results
set table [open $out_dir/slacks.tsv w]
foreach scope [concat scp_top $tile_names] {
    foreach direction {all feedthrough in out round_trip} {
        if {![dict exists $worst $scope $direction]} {
            if {$scope ne "scp_top" && $direction in {in out}} {
                fail "$scope: no $direction path found"
            }
            continue
        }
        set cells [list $mode $corner $scope $direction]
        foreach {side check} {max setup min hold} {
            if {![dict exists $worst $scope $direction $side]} {
                lappend cells - -
                puts [format "%-5s %-2s %-16s %-10s %-5s     none" $mode $corner $scope $direction $check]
                continue
            }
            lassign [dict get $worst $scope $direction $side] slack words
            lappend cells [format %.1f $slack] $words
            puts [format "%-5s %-2s %-16s %-10s %-5s %8.1f ps  %s" $mode $corner $scope $direction $check $slack $words]
            if {$slack < 0} {
                fail "$scope $direction $check slack [format %.1f $slack] ps, $words"
            }
        }
        puts $table [join $cells \t]
    }
}
close $table
puts "violating endpoints: [sta::endpoint_violation_count max] setup, [sta::endpoint_violation_count min] hold"

if {$failures} {
    puts "flat timing $mode $corner: $failures failure(s), [elapsed]"
    exit 1
}
puts "flat timing $mode $corner: passed, [elapsed]"
