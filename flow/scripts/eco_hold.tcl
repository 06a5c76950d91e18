# Hold and electrical ECO on the routed, filled and swapped top, one round a
# session (HOLD_ECO_ROUND). Hold and slew are read on the wires' extraction,
# with the test pins free as in the stages after the tree, so that shift
# paths count. Repair then works on the routed database with every other
# cell locked, and only the nets that it touches are routed again:
#   remove the fillers, global_route -start_incremental, repair_design,
#   repair_timing -hold to the margin, detailed_placement with the unchanged
#   cells locked, the wires of every net on a new or resized cell or on a
#   cell beside one destroyed, global_route -end_incremental, detailed_route;
# then the level's own filler stage (route_fill.tcl). A round that finds
# nothing to repair writes its input database unchanged.
#
# The extraction reads hold 35 to 70 ps worse than global routing on a few
# long links from scan ports and across clock leaves: on top-route-09,
# -42.2 ps at SS from scan_in[37], where global routing had read -5.8 ps
# for the whole top, and 5 slew and 1 capacitance pins over their limits
# after the setup ECO's swaps (top-signoff-12).
#
# One round on a copy of top-route-09 (eco-hold-02) met every sign-off slack
# item but left 21 slew pins: the delay cells were freed before
# repair_design, which then drove 100 um wires with HB1xp67 delay cells
# (0.54 ns of slew), and the nets that a round adds have no parasitics in
# its session (EST-0027). Delay cells are now freed for hold repair alone,
# and a second round repairs on the first round's extracted wires.
source flow/scripts/open.tcl
read_libraries
read_db $::env(INPUT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]
set reports $level/reports
set round $::env(HOLD_ECO_ROUND)
set eco_dir $level/hold_eco$round
file mkdir $eco_dir/reports

# Extraction runs in a session of its own: in this one it rewrites every
# net's wire encoding, and the router then saw breaks in untouched nets'
# wires (checkConnectivity, then a segmentation fault) and laid out
# 1.36 million violations on the tile.
set spef $eco_dir/7_3_hold$round.spef
set script $eco_dir/7_3_extract.tcl
set file [open $script w]
puts $file {source flow/scripts/open.tcl}
puts $file [list read_db $::env(INPUT_DB)]
puts $file {set_cut_resistance}
puts $file {define_process_corner -ext_model_index 0 X}
puts $file [list extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
puts $file [list write_spef $spef]
close $file
puts [exec [info nameofexecutable] -no_splash -exit $script 2>@1]
read_spef -corner slow $spef
read_spef -corner fast $spef

set ::clock_tree_built 1
set ::test_pins_free 1
if {[info exists ::env(PORT_MARGIN_PS)]} {
    set ::port_margin_ps $::env(PORT_MARGIN_PS)
}
read_sdc $::env(SDC)

set margin $::env(HOLD_ECO_MARGIN_PS)
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
report_checks -path_delay min -group_path_count 20 -format end > $reports/7_3_hold$round.before.txt
report_check_types -max_slew -max_capacitance -violators > $reports/7_3_hold$round.electrical.txt
puts [format "eco_hold: round %s, before, hold %.1f ps, setup %.1f ps, margin %s ps" $round $hold $setup $margin]

remove_fillers
set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Clock gates whose register groups the extraction reads late are fed from
# an earlier net of their tree (eco_clock.tcl), ahead of any repair, so
# that hold repair sees the new clock arrivals. The nets that it changes
# are routed again below.
set clock_nets {}
if {[info exists ::env(CLOCK_ECO_LATE_PS)]} {
    source flow/scripts/eco_clock.tcl
    set clock_nets [rebalance_clock_groups $::env(CLOCK_ECO_LATE_PS) $::env(ECO_SETUP_MARGIN_PS) \
        $reports/7_3_hold$round.clock.txt]
}
# A round may first resize the drivers of register clock pins that the
# typical corner reads over a bar (eco_clock_slew.tcl); the round's
# legalization and route take them as resized cells.
if {[info exists ::env(CLOCK_SLEW_ECO_PS)]} {
    source flow/scripts/eco_clock_slew.tcl
    upsize_clock_slew_drivers $spef $::env(CLOCK_SLEW_ECO_PS) $reports/7_3_hold$round.clock_slew.txt
}
# Slew and capacitance first, with the level's slew margin for the routed
# wires, then hold, whose delay cells must not be undone by buffering. The
# delay cells are freed for hold repair only.
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length 150

# repair_design plans its buffers on its own wire estimates, so it leaves
# a net alone that only the extracted wires put over: on top-route-09 a
# BUFx3 drove 107 um of routed wire (48 fF) to 0.38 ns at its load, and an
# AOI21x1 a 47 um detour of 29.5 fF, both untouched by it. Each net with a
# pin over 90% of the slew limit, or over a capacitance limit, at the slow
# corner on the extraction gets a BUFx4 repeater midway between its driver
# and the centre of its loads.
proc term_place {term} {
    if {[catch {$term getAvgXY} place]} {
        set box [$term getBBox]
        return [list [$box xCenter] [$box yCenter]]
    }
    lassign $place - x y
    return [list $x $y]
}
proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}
set dbu [$block getDbUnitsPerMicron]
set slew_limit 320
set_max_transition [expr {0.9 * $slew_limit}] [current_design]
report_check_types -max_slew -max_capacitance -violators -scene slow > $eco_dir/7_3_hold$round.near_limits.txt
set_max_transition $slew_limit [current_design]
set file [open $eco_dir/7_3_hold$round.near_limits.txt]
set repeated [dict create]
set near {}
foreach line [split [read $file] "\n"] {
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [get_pins -quiet [escaped $name]]
    }
    if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[set bterm [$block findBTerm $name]] ne "NULL" && [$bterm getNet] ne "NULL"} {
        set net [get_nets -quiet [[$bterm getNet] getName]]
        if {![llength $net]} {
            set net [get_nets -quiet [escaped [[$bterm getNet] getName]]]
        }
    } else {
        error "eco_hold: pin $name of the limit report not found"
    }
    if {[llength $net] && [get_full_name $net] ni [lmap other $near {get_full_name $other}]} {
        lappend near $net
    }
}
close $file
# Every net is taken from the report before any repeater goes in, since a
# repeater moves the loads to a new net.
foreach net $near {
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
        puts "eco_hold: [get_full_name $net] is a clock net, left to the tree"
        continue
    }
    set db_net [sta::sta_to_db_net $net]
    set drivers {}
    set loads {}
    foreach iterm [$db_net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    foreach bterm [$db_net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend drivers $bterm
        } else {
            lappend loads $bterm
        }
    }
    if {[llength $drivers] != 1 || ![llength $loads]} {
        error "eco_hold: net [get_full_name $net] has [llength $drivers] drivers and [llength $loads] loads"
    }
    lassign [term_place [lindex $drivers 0]] x0 y0
    set x1 0.0
    set y1 0.0
    foreach load $loads {
        lassign [term_place $load] x y
        set x1 [expr {$x1 + double($x) / [llength $loads]}]
        set y1 [expr {$y1 + double($y) / [llength $loads]}]
    }
    set x [expr {($x0 + $x1) / 2.0 / $dbu}]
    set y [expr {($y0 + $y1) / 2.0 / $dbu}]
    insert_buffer -net $net -buffer_cell BUFx4_ASAP7_75t_L -location [list $x $y] \
        -buffer_name eco_repeater -net_name eco_repeater
    dict set repeated [get_full_name $net] 1
    puts [format "eco_hold: repeater on %s at (%.1f, %.1f), %d loads" [get_full_name $net] $x $y [llength $loads]]
}
puts "eco_hold: round $round, [dict size $repeated] nets near or over a limit on the extracted wires repeated"

if {[info exists ::env(HOLD_DELAY_CELLS)] && $::env(HOLD_DELAY_CELLS)} {
    unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L}]
}
set buffer_cap [expr {[info exists ::env(HOLD_MAX_BUFFER_PERCENT)] ? $::env(HOLD_MAX_BUFFER_PERCENT) : 20}]
repair_timing -hold -hold_margin $margin -max_buffer_percent $buffer_cap
set_dont_use $::env(DONT_USE)

set locked {}
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
# Nets that the route before this round left with a violation are routed
# again from a new global route too: on the top of 7d948f6 the router ended
# its 64 passes with one M2 spacing marker between a tile 6 slice net and
# tile 7's abstract.
set drc_report [expr {$round == 1 ? "$reports/7_drc.rpt" : "$reports/7_3_hold[expr {$round - 1}].drc.rpt"}]
if {![file exists $drc_report]} {
    error "eco_hold: the router's report $drc_report of the route before this round is missing"
}
set file [open $drc_report]
set drc_nets [dict create]
foreach line [split [read $file] "\n"] {
    if {![string match *srcs:* $line]} {
        continue
    }
    foreach source [lrange [split [string trim $line]] 1 end] {
        if {![string match net:* $source]} {
            continue
        }
        set net [$block findNet [string range $source 4 end]]
        if {$net eq "NULL"} {
            error "eco_hold: net $source of $drc_report not found"
        }
        if {![$net isSpecial]} {
            dict set drc_nets [$net getName] $net
        }
    }
}
close $file
puts "eco_hold: round $round, [dict size $drc_nets] nets with a router violation in $drc_report"
if {![llength $changed] && ![dict size $drc_nets] && ![llength $clock_nets]} {
    puts "eco_hold: round $round, nothing to repair, database unchanged"
    file copy -force $::env(INPUT_DB) $::env(OUTPUT_DB)
    exit
}
set reach [expr {[info exists ::env(PLACE_REACH_UM)] ? [list -max_displacement [list $::env(PLACE_REACH_UM) $::env(PLACE_REACH_UM)]] : {}}]
detailed_placement {*}$reach
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Every net on a new or resized cell loses its wires and is routed again,
# and so does every net on a cell beside one, within two microns across and
# a row above and below: on top-route-05 the router stopped at a neighbour's
# scan input with no access point left (DRT-1231), whose net had kept its
# wires, and on top-route-10 at a register's scan enable with a reach of one
# micron across.
set dbu [$block getDbUnitsPerMicron]
set reach_x [expr {2 * $dbu}]
set reach_y [expr {[[lindex [$block getRows] 0] getSite] ne "NULL" ? [[[lindex [$block getRows] 0] getSite] getHeight] : $dbu}]
set boxes {}
foreach inst $changed {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $reach_x}] [expr {[$box yMin] - $reach_y}] \
        [expr {[$box xMax] + $reach_x}] [expr {[$box yMax] + $reach_y}]]
}
set neighbours {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
    foreach near $boxes {
        lassign $near a0 b0 a1 b1
        if {$x1 > $a0 && $x0 < $a1 && $y1 > $b0 && $y0 < $b1} {
            lappend neighbours $inst
            break
        }
    }
}
# The router can still stop at a pin that has no access point left
# (DRT-1231) on a net that kept its wires. Retried in the same session after
# taking those wires off, the route on top-route-10 came down to 974
# violations and then stood still, every pass taking no time. The stage
# therefore ends with code 3 at DRT-1231, and the Makefile runs it again
# from its input database: every pin that a DRT-1231 of an earlier attempt
# names in the stage's log has each net on its cell routed again from the
# start, with a new global route.
set log $level/logs/7_3_hold$round.log
set stopped {}
if {[file exists $log]} {
    set file [open $log]
    foreach {- pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $file]] {
        if {$pin ni $stopped} {
            lappend stopped $pin
        }
    }
    close $file
}
set cleared {}
foreach pin $stopped {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    if {$inst eq "NULL"} {
        error "eco_hold: no cell for the pin $pin of DRT-1231"
    }
    lappend cleared $inst
    puts "eco_hold: round $round, an earlier attempt stopped at $pin without access point, its cell's nets are routed again"
}
set nets $drc_nets
foreach name $clock_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set nets $name $net
    }
}
foreach inst [concat $changed $neighbours $cleared] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $reports/7_congestion_hold$round.rpt
global_connect
puts "eco_hold: round $round, [llength $changed] cells new or resized, [llength $neighbours] cells beside them, [dict size $nets] nets to route again"

# Detailed route in this session, from the incremental global route, with
# the level's own blockages for the router and its abstract restored after
# (route_detail_procs.tcl). In a session of its own, from the database, the
# router laid out every net's tracks afresh.
set placed $eco_dir/7_3_hold${round}_placed.odb
write_db $placed
source flow/scripts/route_detail_procs.tcl
set added_blockages [block_master_for_router]
set passes [expr {[info exists ::env(DRT_END_ITER)] ? $::env(DRT_END_ITER) : 64}]
if {[catch {detailed_route -output_drc $reports/7_3_hold$round.drc.rpt -droute_end_iter $passes -verbose 1} message]} {
    if {[string match *DRT-1231* $message]} {
        puts "eco_hold: round $round, detailed route stopped at a pin without access point, to be run again: $message"
        exit 3
    }
    error "eco_hold: detailed route stopped: $message"
}
if {[llength $added_blockages]} {
    restore_abstract $eco_dir $placed
} else {
    write_db $eco_dir/7_2_routed.odb
}

# Fill by the level's own stage, in a session of its own.
set ::env(LEVEL_DIR) $eco_dir
set ::env(INPUT_DB) $eco_dir/7_2_routed.odb
puts [exec [info nameofexecutable] -no_splash -exit flow/scripts/route_fill.tcl 2>@1]
file rename -force $eco_dir/7_2_route.odb $::env(OUTPUT_DB)
