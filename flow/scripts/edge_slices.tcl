# Stream slices beside the pins they serve
#
# Every capsule, descriptor, storage-completion and completion-entry stream
# has one register slice at its die edge (plan, "Changes after the first
# full pass", C3); a run of more than one slice would have another beside
# its tile. Global placement
# does not put them there by itself: a chain of two-pin nets from a tile to
# a port has the same wire length wherever its slices stand along the way.
# In top-route-03 tile 0's descriptor edge slice sat beside tile 0, 330 um
# from its pins, so its path to dsc_data missed by 374 ps; and the main and
# skid registers of one slice lay up to 200 um apart under clock gates on
# different branches of the tree, so its skid-to-main paths missed hold by
# 107 ps at the fast corner.
#
# Before global placement each such slice's registers and clock gates are
# packed into rows near their anchor and held while the rest is placed
# around them; afterwards they are movable again, so that legalization and
# repair treat them like any other cell. The tile-side slices are held only
# when EDGE_SLICES is "all": held above their tiles, they more than quadrupled
# the global route's overflow across the SRAM groups (top-grt-10 against
# top-grt-12). The multiplexers in front of the
# registers are left to the placer, which puts them beside the registers
# they drive.
#
# Anchors: an edge slice's register stands level with its own port pin in
# the strip between the die edge and the tile columns; a tile-side slice
# stands in the spine beside the tile edge that holds its tile pins.

# Instances by name without escapes
proc slice_instances {} {
    set insts {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set insts [string map {\\ ""} [$inst getName]] $inst
    }
    return $insts
}

proc slice_count {insts prefix} {
    set count 0
    while {[dict exists $insts "$prefix\[$count\].skid_valid_reg"]} {
        incr count
    }
    if {$count == 0} {
        error "edge_slices: no $prefix\[0\].skid_valid_reg in the netlist"
    }
    return $count
}

proc slice_inst {insts name} {
    if {![dict exists $insts $name]} {
        error "edge_slices: no $name in the netlist"
    }
    return [dict get $insts $name]
}

# The data port of bit i of a tile's stream
proc stream_port {stream k i} {
    switch $stream {
        cap {
            return [expr {$i < 128 ? "cap_data\[[expr {128 * $k + $i}]\]" :
                $i < 132 ? "cap_qid\[[expr {4 * $k + $i - 128}]\]" : "cap_last\[$k\]"}]
        }
        stc { return "stc_data\[[expr {32 * $k + $i}]\]" }
        dsc { return "dsc_data\[[expr {128 * $k + $i}]\]" }
        cqe { return "cqe_data\[[expr {128 * $k + $i}]\]" }
    }
}

# Registers and clock gates of one slice: data registers first, each with
# its bit, then the valid registers and gates with bit -1. A data register
# that drives a port or a merge input carries that name after synthesis.
proc slice_members {insts prefix width main_names} {
    set members {}
    for {set i 0} {$i < $width} {incr i} {
        set main "$prefix.main_data\[$i\]_reg"
        if {![dict exists $insts $main]} {
            set main [format [lindex $main_names 0] [expr {[lindex $main_names 1] + $i}]]
        }
        lappend members [list [slice_inst $insts $main] $i] [list [slice_inst $insts "$prefix.skid_data\[$i\]_reg"] $i]
    }
    foreach name {main_valid_reg skid_valid_reg u_main_gate.u_icg u_skid_gate.u_icg} {
        lappend members [list [slice_inst $insts "$prefix.$name"] -1]
    }
    return $members
}

# Rows by lower edge: each entry is {y {row ...}}, the row pieces at that height
proc slice_rows {} {
    set rows [dict create]
    foreach row [[ord::get_db_block] getRows] {
        dict lappend rows [[$row getBBox] yMin] $row
    }
    return [lsort -integer -index 0 [lmap y [dict keys $rows] {list $y [dict get $rows $y]}]]
}

# Packs one cell into the free site nearest (x, y) within [low, high] in x,
# searching rows outwards from y. The occupied spans of each row piece are
# kept sorted, and the cell goes into the nearest gap between them; a span
# keeps pad free on either side of its cell.
proc slice_pack {inst x y low high {pad 0}} {
    upvar #0 ::slice_rows rows ::slice_taken taken
    set width [[$inst getMaster] getWidth]
    set first [[lindex $rows 0 1 0] getBBox]
    set row_height [expr {[$first yMax] - [$first yMin]}]
    set home [expr {int(round(double($y - [lindex $rows 0 0]) / $row_height))}]
    set home [expr {max(0, min([llength $rows] - 1, $home))}]
    for {set step 0} {$step < 800} {incr step} {
        set index [expr {$home + ($step % 2 ? -($step + 1) / 2 : $step / 2)}]
        if {$index < 0 || $index >= [llength $rows]} {
            continue
        }
        lassign [lindex $rows $index] row_y pieces
        set best ""
        foreach row $pieces {
            set box [$row getBBox]
            set site [[$row getSite] getWidth]
            set origin [$box xMin]
            set left [expr {max($low, [$box xMin])}]
            set right [expr {min($high, [$box xMax])}]
            if {$right - $left < $width} {
                continue
            }
            set key [$row getName]
            set busy [expr {[dict exists $taken $key] ? [dict get $taken $key] : {}}]
            set gap_start $left
            foreach span [concat $busy [list [list $right $right]]] {
                set gap_end [expr {min($right, [lindex $span 0])}]
                set want [expr {max($gap_start + $pad, min($gap_end - $width - $pad, $x - $width / 2))}]
                set at [expr {$origin + ($want - $origin + $site - 1) / $site * $site}]
                if {$at + $width + $pad > $gap_end} {
                    set at [expr {$origin + ($want - $origin) / $site * $site}]
                }
                if {$at >= $gap_start + $pad && $at + $width + $pad <= $gap_end} {
                    set distance [expr {abs($at + $width / 2 - $x)}]
                    if {$best eq "" || $distance < [lindex $best 0]} {
                        set best [list $distance $at $row]
                    }
                }
                set gap_start [expr {max($gap_start, [lindex $span 1])}]
            }
        }
        if {$best ne ""} {
            lassign $best - at row
            set key [$row getName]
            set busy [expr {[dict exists $taken $key] ? [dict get $taken $key] : {}}]
            dict set taken $key [lsort -integer -index 0 [lappend busy [list [expr {$at - $pad}] [expr {$at + $width + $pad}]]]]
            $inst setOrient [$row getOrient]
            $inst setLocation $at $row_y
            $inst setPlacementStatus FIRM
            return [expr {abs($index - $home)}]
        }
    }
    error "edge_slices: no room for [$inst getName] near ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um"
}

# Places the slices and holds them; returns the held instances.
proc place_edge_slices {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set insts [slice_instances]
    set ::slice_rows [slice_rows]
    set ::slice_taken [dict create]

    # Die-edge strips between the core's edges and the tile columns; a band
    # along the core's edge stays free for the port buffers.
    set tiles {}
    for {set k 0} {$k < 8} {incr k} {
        lappend tiles [[slice_inst $insts "g_tile\[$k\].u_tile"] getBBox]
    }
    set tiles_west [tcl::mathfunc::min {*}[lmap box $tiles {$box xMin}]]
    set tiles_east [tcl::mathfunc::max {*}[lmap box $tiles {$box xMax}]]
    set port_band [expr {round(2.5 * $dbu)}]
    set halo [expr {round(2.0 * $dbu)}]
    set strip [dict create \
        west [list [expr {[$core xMin] + $port_band}] [expr {$tiles_west - $halo}]] \
        east [list [expr {$tiles_east + $halo}] [expr {[$core xMax] - $port_band}]]]
    # A tile-side slice stands in the spine above its tile's corner or
    # middle, clear of the channel mouth where the tile's pins and the
    # channel's wires meet, within this reach and at half density: packed
    # tight at the mouths, the slices left the global route 49,767 overflow
    # there and over the spine's top edge (top-grt-09, against 9,846 in top-grt-08).
    set reach [expr {round(25.0 * $dbu)}]
    set inward [expr {round(8.0 * $dbu)}]
    set aside [expr {round(15.0 * $dbu)}]
    # jobs: {members anchor_kind ...}
    set jobs {}
    for {set k 0} {$k < 8} {incr k} {
        foreach stream {cap stc dsc cqe} width {133 32 128 128} edge {west east east west} {
            set prefix "g_tile\[$k\].u_${stream}_pipe.g_slice"
            set count [slice_count $insts $prefix]
            # the slice at the tile, and the one at the die edge. A tile's
            # completion entries meet the merge, whose own slice is the edge
            # slice; held in the west strip level with the merge's port
            # bits, the streams' slices left 2,262 horizontal overflow
            # there (top-grt-13), so they are placed freely.
            set inbound [expr {$stream in {cap stc}}]
            set tile_slice [expr {$inbound ? $count - 1 : 0}]
            set edge_slice [expr {$stream eq "cqe" ? -1 : $inbound ? 0 : $count - 1}]
            set main_names [expr {$stream eq "cqe" ? [list "g_merge\[[expr {$k / 4 ? 1 : 0}]\].u_merge.tile_data\[%d\]_reg" [expr {128 * ($k % 4)}]] :
                [list "${stream}_data\[%d\]_reg" [expr {128 * $k}]]}]
            if {$edge_slice >= 0} {
                lappend jobs [list edge $edge $stream $k [slice_members $insts "$prefix\[$edge_slice\]" $width $main_names]]
            }
            if {$tile_slice != $edge_slice && $::env(EDGE_SLICES) ne "edge"} {
                lappend jobs [list tile $edge $stream $k [slice_members $insts "$prefix\[$tile_slice\]" $width $main_names]]
            }
        }
    }
    # the completion merges' edge slices, at the west edge's middle
    for {set m 0} {$m < 2} {incr m} {
        set prefix "g_merge\[$m\].u_merge.u_edge.g_slice"
        set last [expr {[slice_count $insts $prefix] - 1}]
        lappend jobs [list edge west cqe $m [slice_members $insts "$prefix\[$last\]" 128 [list "cqe_data\[%d\]_reg" [expr {128 * $m}]]]]
    }

    set held {}
    set worst [dict create edge 0 tile 0]
    foreach job $jobs {
        lassign $job kind edge stream k members
        if {$kind eq "edge"} {
            lassign [dict get $strip $edge] low high
            foreach member $members {
                lassign $member inst bit
                set port [expr {$bit >= 0 ? [stream_port $stream $k $bit] : "${stream}_valid\[$k\]"}]
                set bterm [$block findBTerm $port]
                if {$bterm eq "NULL"} {
                    error "edge_slices: no port $port"
                }
                set x [expr {$edge eq "west" ? $low : $high}]
                set rows [slice_pack $inst $x [[$bterm getBBox] yCenter] $low $high]
                dict set worst edge [expr {max([dict get $worst edge], $rows)}]
                lappend held $inst
            }
        } else {
            # Tile pins: capsules on the tile's west edge, descriptors and
            # storage completions on its east edge, completion entries on
            # the edge that faces the spine; all within 20 um of the spine.
            set box [lindex $tiles $k]
            set south [expr {$k < 4}]
            set y [expr {$south ? [$box yMax] + $inward : [$box yMin] - $inward}]
            set x [expr {$stream eq "cap" ? [$box xMin] + $aside : $stream eq "cqe" ? ([$box xMin] + [$box xMax]) / 2 :
                [$box xMax] - $aside}]
            # within the tile's own width, clear of the channels
            set low [expr {max([$box xMin], $x - $reach)}]
            set high [expr {min([$box xMax], $x + $reach)}]
            foreach member $members {
                set width [[[lindex $member 0] getMaster] getWidth]
                set rows [slice_pack [lindex $member 0] $x $y $low $high [expr {$width / 2}]]
                dict set worst tile [expr {max([dict get $worst tile], $rows)}]
                lappend held [lindex $member 0]
            }
        }
    }
    puts [format "edge_slices: %d registers and clock gates held, edge slices at most %d rows from their pin, tile-side slices at most %d rows from the tile" \
        [llength $held] [dict get $worst edge] [dict get $worst tile]]
    return $held
}
