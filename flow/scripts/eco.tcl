# ECO on the routed and filled level: setup and slew repaired only by
# swapping cells to their SLVT flavour, with parasitics extracted from the
# wires. This session chooses the swaps and writes them to
# reports/7_3_eco.swaps.txt; eco_apply.tcl makes them. A swap keeps the cell's layout (the L and SL libraries share their
# abstracts), so no cell moves and no wire changes. A miss that the swaps do
# not mend is printed for sign-off to judge; the stage fails if a swap
# breaks hold.
#
# A first version resized cells and added hold buffers, legalized them and
# routed the changed nets incrementally. On the tile, incremental global
# routing did not end in 15 minutes, and with congestion allowed the
# detailed router had 518,395 violations half way through its first pass: both were stopped.
source flow/scripts/open.tcl
read_libraries
read_db $::env(INPUT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)

set block [ord::get_db_block]
set reports $level/reports

set_cut_resistance

# Extraction annotates one corner only: write it once and read it into both.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $level/7_3_eco.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
file delete $spef

# The constraints are read once the wires' parasitics are in, since the
# port budgets count from the register at the clock's mean arrival: read
# before them, that register's clock came 16 ps earlier than sign-off's, and
# every input-port path 16 ps better. Test pins are left free, as in the
# stages after the tree, so that shift paths count for hold.
set ::clock_tree_built 1
set ::test_pins_free 1
if {[info exists ::env(PORT_MARGIN_PS)]} {
    set ::port_margin_ps $::env(PORT_MARGIN_PS)
}
read_sdc $::env(SDC)

proc figures {tag} {
    set text [format "setup_wns_ps %.1f\nsetup_tns_ps %.1f\nhold_wns_ps %.1f\nslew_violations %d\ncap_violations %d" \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
        [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    set out [open $::level/reports/7_3_eco.$tag.txt w]
    puts $out $text
    close $out
    puts "eco $tag: [string map {\n {, }} $text]"
}
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/7_3_eco.before.setup.txt
report_check_types -max_slew -max_capacitance -violators > $reports/7_3_eco.before.electrical.txt
figures before
set hold_before [sta::worst_slack_cmd min]

set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Slew: the driver of each net with a pin over its limit takes its SLVT
# flavour, which drives harder. (SDF flops are outside the flow's own cell
# choice, which is why this is done here and not by repair_design.)
proc slew_violators {} {
    set file $::level/reports/7_3_eco.slew.txt
    report_check_types -max_slew -violators -digits 4 > $file
    set pins {}
    set in [open $file]
    foreach line [split [read $in] \n] {
        if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    close $in
    return [lsort -unique $pins]
}
# A net with several pins over the limit is listed once a pin; its driver is
# swapped once. A driver that is already SLVT is left, and the check at the
# end reports the miss if it remains.
set slew_drivers [dict create]
foreach pin [slew_violators] {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
    if {$driver eq ""} {
        puts "eco: $pin over its slew limit, driven by a port: no swap mends it"
        continue
    }
    set cell [get_cells -of_objects $driver]
    dict set slew_drivers [get_full_name $cell] $pin
}
dict for {name pin} $slew_drivers {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    if {[string match *_ASAP7_75t_SL $master]} {
        puts "eco: $pin over its slew limit, driver $name already SLVT ($master)"
        continue
    }
    if {![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} flavour] || [get_lib_cells -quiet */$flavour] eq ""} {
        puts "eco: $pin over its slew limit, driver $name ($master) has no SLVT flavour"
        continue
    }
    puts "eco: $pin over its slew limit, driver $name to $flavour"
    replace_cell $cell [lindex [get_lib_cells */$flavour] 0]
}

# Setup: every LVT cell on the data part of a path within the margin takes
# its SLVT flavour, in rounds until no path is left within the margin.
# (repair_timing's own swap move crashed in the global router's database
# callback, SIGSEGV in addDirtyNet, on a database read from disk.)
set margin $::env(ECO_SETUP_MARGIN_PS)
for {set round 1} {$round <= 4} {incr round} {
    set cells [dict create]
    foreach path_end [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 \
            -slack_max $margin] {
        # On a path still missing, the capturing register swaps too: its
        # setup time is shorter in SLVT. On the tile of tile-route-09 the
        # data path of dsc_ready to dsc_data[66]_reg was all SLVT after one
        # round and still 1.7 ps short.
        set pins [[$path_end path] pins]
        set end [$path_end pin]
        if {[$path_end slack] < 0 && ![$end is_top_level_port]} {
            lappend pins $end
        }
        foreach pin $pins {
            if {$pin ne $end && ([sta::is_clock $pin] || ![$pin is_driver] || [$pin is_top_level_port])} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            if {[regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} flavour] && [get_lib_cells -quiet */$flavour] ne ""} {
                dict set cells [get_full_name $cell] $flavour
            }
        }
    }
    if {[dict size $cells] == 0} {
        break
    }
    dict for {name flavour} $cells {
        replace_cell [get_cells $name] [lindex [get_lib_cells */$flavour] 0]
    }
    puts "eco: round $round, [dict size $cells] cells to SLVT, setup slack now [sta::format_time [sta::worst_slack_cmd max] 1] ps"
}

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/7_3_eco.after.setup.txt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > $reports/7_3_eco.after.hold.txt
report_check_types -max_slew -max_capacitance -violators > $reports/7_3_eco.after.electrical.txt
figures after

set out [open $reports/7_3_eco.swaps.txt w]
set count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $masters_before $name]} {
        error "eco: $name was added, and this stage only swaps"
    }
    if {[dict get $masters_before $name] ne $master} {
        puts $out "$name [dict get $masters_before $name] $master"
        incr count
    }
}
close $out
puts "eco: $count cells swapped to SLVT (7_3_eco.swaps.txt)"

# What the swaps leave is printed and left for sign-off to judge: the stage
# stops only where a swap broke hold. At the top, tile outputs run to their
# slices behind the tile's own drivers, which no swap reaches, and a hold
# miss that the routed wires brought in needs delay, which a swap does not
# add (top-route-05).
set open {}
if {[sta::worst_slack_cmd max] < 0} {
    lappend open "setup slack [sta::format_time [sta::worst_slack_cmd max] 1] ps"
}
if {[sta::worst_slack_cmd min] < 0} {
    if {$hold_before < 0} {
        lappend open "hold slack [sta::format_time [sta::worst_slack_cmd min] 1] ps\
            ([sta::format_time $hold_before 1] ps before the swaps)"
    } else {
        error "eco: the swaps broke hold: [sta::format_time [sta::worst_slack_cmd min] 1] ps,\
            [sta::format_time $hold_before 1] ps before them"
    }
}
if {[sta::max_slew_violation_count] > 0 || [sta::max_capacitance_violation_count] > 0} {
    lappend open "[sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance pins over their limits"
}
if {[llength $open]} {
    puts "eco: left open for sign-off: [join $open {; }]"
}

# The swaps are applied to the input database in a session of their own
# (eco_apply.tcl): extraction here rewrote every net's wire encoding, and
# the GDS streamed from that database lost six short M2 segments.
