# Scan links for the hold repair at global route (route_global_again.tcl)

# Registers whose scan input comes from a register on another clock leaf,
# from a port or from a hardened block: their clock pins (the timer's pin
# objects), for a hold margin
# of their own. On top-route-06 every hold miss on the extracted wires was
# such a link, between the register tree and another quarter's gated
# branch, and global routing had read them 10 to 30 ps better.
proc scan_source {iterm} {
    set net [$iterm getNet]
    for {set step 0} {$step < 32} {incr step} {
        if {$net eq "NULL"} {
            return ""
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
                break
            }
        }
        if {$driver eq ""} {
            return port
        }
        set inst [$driver getInst]
        if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            set net [[$inst findITerm A] getNet]
            continue
        }
        return $inst
    }
    return ""
}
proc cross_leaf_scan_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        set si [$inst findITerm SI]
        set clk [$inst findITerm CLK]
        if {[[$inst getMaster] isBlock] || $si eq "NULL" || $clk eq "NULL" || [$si getNet] eq "NULL"} {
            continue
        }
        set source [scan_source $si]
        if {$source eq ""} {
            continue
        }
        if {$source ne "port"} {
            set source_clk [$source findITerm CLK]
            if {$source_clk eq "NULL"} {
                set source_clk [$source findITerm clk]
            }
            if {$source_clk ne "NULL" && [$source_clk getNet] eq [$clk getNet]} {
                continue
            }
        }
        # The timer's pin itself, not its name: a list of names with escaped
        # brackets reached get_pins escaped twice, and on top-route-07 the
        # margin missed every register of a tile's slices (STA-0363).
        set name "[$inst getName]/CLK"
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            error "scan_links: the timer has no pin $name"
        }
        lappend pins $pin
    }
    return $pins
}
