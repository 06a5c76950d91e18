# Clock ECO on the routed top: register groups that the extraction reads
# late on clk are fed from an earlier net of their own tree. Sourced by the
# hold rounds (eco_hold.tcl), after the round has read its extraction and
# the constraints, and before any repair, so that hold repair sees the new
# clock arrivals and the round's route takes the new wires.
#
# Why: the tree stage delays each register tap as a whole until the latest
# tenth of its groups meets the tiles' registers, so the last tenth stays
# late, and it balances on placement estimates. On top-route-11 tile 6's
# completion slice gate (128 registers) was 30.7 ps late at the tree stage
# and 97 ps after the mean of the top's registers on sign-off's extraction
# (top-signoff-13): its clock pin hangs on a long-wire buffer net of column
# 2's gate tree with 11 loads, whose routed wires read 73.8 ps against
# 38.1 ps estimated. Its port registers set the port skew miss, 91.4 ps
# against 53.3 ps. The groups beside it on that net read 40 to 73 ps late.
#
# A group is one clock gate with the registers below it. For each group on
# clk whose mean arrival at the slow corner, midway between early and late,
# is later than the mean of all the top's own registers by more than
# CLOCK_ECO_LATE_PS, the gate's clock pin is moved to a BUFx12 of its own,
# placed beside the driver of a net higher up the same tree (at most up to
# the register tap's net), and that buffer drives the gate alone. The net
# is chosen whose predicted arrival at the gate brings the group nearest
# the mean, without taking more of the setup slack into the group's
# registers and the gate's enable than the margin leaves. The prediction is
# the net driver's arrival on the extraction, plus the BUFx12's delay and
# the wire's at the slow corner for the Manhattan distance to the gate:
#   buffer  24 ps + 0.6 ps/fF of load (BUFx12s of the tree on top-route-11,
#           2.7 to 9.7 fF: 25.8 to 39.0 ps at SS on sign-off's extraction)
#   wire    0.17 fF/um and 19.3 ohm/um (the platform's M5), Elmore's half
#           of r c L^2 for the wire's own delay
# The moved groups and their predicted and previous arrivals go in a report
# of the round; the next round's extraction and sign-off read what was met.

proc clock_eco_arrival {pin corner} {
    set times {}
    foreach side {min max} {
        set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[lindex [$path tag] 1] eq $corner && [lindex [$path tag] 3] eq "clk"} {
                lappend times [sta::time_sta_ui [$path arrival]]
            }
        }
        $paths finish
    }
    if {![llength $times]} {
        return ""
    }
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

proc clock_eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The first clock gate above a clock net through the tree's buffers, or ""
proc clock_eco_gate_above {net} {
    while {[set driver [clock_eco_driver $net]] ne ""} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return $inst
        }
        if {![string match BUF* $master]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

# The nets above a gate's clock pin, nearest first, each with its driver,
# up to and including a register tap's net
proc clock_eco_nets_above {gate} {
    set nets {}
    set net [[$gate findITerm CLK] getNet]
    while {[set driver [clock_eco_driver $net]] ne ""} {
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            break
        }
        if {[string match clk_gate_tap_* [$inst getName]] || [string match clk_flop_tap_* [$inst getName]]} {
            break
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            break
        }
        lappend nets $net
    }
    return $nets
}

proc clock_eco_worst_setup {pins} {
    set worst ""
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} {
            continue
        }
        set slack [sta::time_sta_ui [sta::time_ui_sta $slack]]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# A net that has lost its last load loses its driving buffer, and so on up
# the tree; returns the names of the nets that remain with a load less.
proc clock_eco_drop_unloaded {net} {
    while 1 {
        set loads 0
        foreach iterm [$net getITerms] {
            incr loads [$iterm isInputSignal]
        }
        if {$loads} {
            return [list [$net getName]]
        }
        set driver [clock_eco_driver $net]
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]] || [string match clk_*_tap_* [$inst getName]]} {
            return [list [$net getName]]
        }
        set above [[$inst findITerm A] getNet]
        puts "eco_clock: [$inst getName] drives nothing and is removed"
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $above
    }
}

# Returns the names of the nets whose wires must be routed again.
proc rebalance_clock_groups {late_ps setup_margin_ps report_file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    sta::worst_slack_cmd max

    set groups [dict create]
    set arrivals {}
    foreach pin [all_registers -edge_triggered -clock_pins -clock clk] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set arrival [clock_eco_arrival $pin slow]
        if {$arrival eq ""} {
            error "eco_clock: clk does not reach [get_full_name $pin] at the slow corner"
        }
        lappend arrivals $arrival
        set gate [clock_eco_gate_above [[sta::sta_to_db_pin $pin] getNet]]
        if {$gate ne ""} {
            dict lappend groups [$gate getName] [list $pin $arrival]
        }
    }
    if {![llength $arrivals]} {
        error "eco_clock: no register on clk"
    }
    set reference [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]

    set report [open $report_file w]
    puts $report "Clock ECO: register groups on clk later than the mean of the top's registers by more than $late_ps ps"
    puts $report [format "at the slow corner, midway between early and late, in ps; %d registers, mean %.1f" \
        [llength $arrivals] $reference]
    puts $report [format "%-64s %5s %7s %7s %7s %7s %7s  %s" group regs mean over setup was predicted source]

    set wire_r 0.0193
    set wire_c 0.17
    set touched {}
    set moved 0
    dict for {name members} $groups {
        set mean [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / double([llength $members])}]
        set over [expr {$mean - $reference}]
        if {$over <= $late_ps} {
            continue
        }
        set gate [$block findInst $name]
        set gate_pin [get_pins [$gate getName]/CLK]
        set was [clock_eco_arrival $gate_pin slow]

        # setup slack into the group's registers and the gate's enable
        set data_pins {}
        foreach member $members {
            set inst [[lindex $member 0] instance]
            foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
                if {[get_property $pin lib_pin_name] ne "CLK"} {
                    lappend data_pins $pin
                }
            }
        }
        foreach pin [get_pins -of_objects [get_cells [$gate getName]] -filter "direction == input"] {
            if {[get_property $pin lib_pin_name] ne "CLK"} {
                lappend data_pins $pin
            }
        }
        set setup [clock_eco_worst_setup $data_pins]
        set earliest [expr {$setup eq "" ? -1e9 : $was - ($setup - $setup_margin_ps)}]
        set goal [expr {$was - $over}]

        lassign [$gate getLocation] gate_x gate_y
        set best ""
        foreach net [clock_eco_nets_above $gate] {
            set driver [clock_eco_driver $net]
            set driver_pin [get_pins [[$driver getInst] getName]/Y]
            set start [clock_eco_arrival $driver_pin slow]
            if {$start eq ""} {
                continue
            }
            lassign [[$driver getInst] getLocation] x y
            set length [expr {double(abs($x - $gate_x) + abs($y - $gate_y)) / $dbu}]
            set load [expr {$wire_c * $length + 2.0}]
            set predicted [expr {$start + 24.0 + 0.6 * $load + 0.5 * $wire_r * $wire_c * $length * $length}]
            # within the setup slack less its margin, at least 10 ps of
            # gain, and the group within the limit of the mean either way
            if {$predicted < $earliest || $predicted > $was - 10.0 || abs($predicted - $goal) > $late_ps} {
                continue
            }
            if {$best eq "" || abs($predicted - $goal) < abs([lindex $best 1] - $goal)} {
                set best [list $net $predicted $length]
            }
        }
        if {$best eq ""} {
            puts $report [format "%-64s %5d %7.1f %7.1f %7s %7.1f %7s  %s" $name [llength $members] $mean $over \
                [expr {$setup eq "" ? "-" : [format %.1f $setup]}] $was - "no net above meets the goal, left"]
            continue
        }
        lassign $best source predicted length
        set driver_inst [[clock_eco_driver $source] getInst]
        lassign [$driver_inst getLocation] x y
        incr moved
        set index 0
        while {[$block findInst [set buffer_name "clk_eco_[incr index]"]] ne "NULL" || [$block findNet "${buffer_name}_net"] ne "NULL"} {}
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] $buffer_name]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set fed [odb::dbNet_create $block "${buffer_name}_net"]
        $fed setSigType CLOCK
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $fed
        set old [[$gate findITerm CLK] getNet]
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect $fed
        $buffer setDoNotTouch 1
        set_load -wire_load [expr {$wire_c * $length}] [get_nets [$fed getName]]
        lappend touched [$source getName] [$fed getName] {*}[clock_eco_drop_unloaded $old]
        puts $report [format "%-64s %5d %7.1f %7.1f %7s %7.1f %7.1f  %s, %.1f um" $name [llength $members] $mean $over \
            [expr {$setup eq "" ? "-" : [format %.1f $setup]}] $was $predicted [$source getName] $length]
    }
    close $report
    puts "eco_clock: $moved clock gates fed from an earlier net of their tree"
    return $touched
}
