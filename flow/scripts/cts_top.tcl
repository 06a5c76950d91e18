# Clock trunk and H-tree to the tiles, and the register and APB trees.
# Scan restitch and repair follow in stages of their own.
source flow/scripts/open.tcl
open_stage

set_routing_layers -signal M2-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# A tile view written before the tile's clock tree loads its clock pin with
# every flop of the tile (860 fF) and has no insertion delay in its arcs, so
# the tiles' arrivals and the match to them would mean nothing.
foreach pin [get_lib_pins */scp_tile/clk] {
    if {[get_property $pin capacitance] > 100} {
        error "cts_top: a scp_tile view loads clk with [get_property $pin capacitance] fF, so it predates the tile's clock tree"
    }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# tiles and their clock pins
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "scp_tile"} {
        lassign [[$inst findITerm clk] getAvgXY] - x y
        lappend tiles [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
}
if {[llength $tiles] != 8} {
    error "cts_top: expected 8 tiles, found [llength $tiles]"
}
set tiles [lsort -real -index 2 $tiles]
set south_row [lsort -real -index 1 [lrange $tiles 0 3]]
set north_row [lsort -real -index 1 [lrange $tiles 4 7]]

# The H-tree is only balanced if the two rows' clock pins mirror each other
# about the spine and every column's pins share one x.
set spine_low [tcl::mathfunc::max {*}[lmap tile $south_row {expr {[[[lindex $tile 0] getBBox] yMax] / double($dbu)}}]]
set spine_high [tcl::mathfunc::min {*}[lmap tile $north_row {expr {[[[lindex $tile 0] getBBox] yMin] / double($dbu)}}]]
set spine_y [expr {($spine_low + $spine_high) / 2}]
foreach south $south_row north $north_row {
    lassign $south - south_x south_y
    lassign $north - north_x north_y
    if {abs($south_x - $north_x) > 0.1 || abs(($spine_y - $south_y) - ($north_y - $spine_y)) > 0.1} {
        error "cts_top: tile clock pins at ($south_x, $south_y) and ($north_x, $north_y) are not mirrored about the spine"
    }
}

# quarter points and the root at the spine centre
set west_x [expr {([lindex $south_row 0 1] + [lindex $south_row 1 1]) / 2}]
set east_x [expr {([lindex $south_row 2 1] + [lindex $south_row 3 1]) / 2}]
set root_x [expr {($west_x + $east_x) / 2}]
set channel_left [expr {[[[lindex $south_row 1 0] getBBox] xMax] / double($dbu)}]
set channel_right [expr {[[[lindex $south_row 2 0] getBBox] xMin] / double($dbu)}]
if {$root_x < $channel_left || $root_x > $channel_right} {
    error "cts_top: the spine centre at x = $root_x um is outside the channel between columns 1 and 2"
}
set branch_rise [expr {$spine_y - [lindex $south_row 0 2]}]
puts [format "cts_top: root (%.3f, %.3f), quarter points at x = %.3f and %.3f, tile pins %.3f um across and %.3f um up or down" \
    $root_x $spine_y $west_x $east_x [expr {[lindex $south_row 1 1] - $west_x}] $branch_rise]

# The branch buffers stand 3 um inside the spine, clear of the tiles' row halo.
set branch_offset [expr {$branch_rise - 3.0}]

# A clock buffer centred on a point given in um, for the legalizer to put on a site
proc clock_buffer {name cell x y input output} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set inst [odb::dbInst_create $block $master $name]
    place_inst -name $name -location [list [expr {$x - [$master getWidth] / 2.0 / [$block getDbUnitsPerMicron]}] \
        [expr {$y - [$master getHeight] / 2.0 / [$block getDbUnitsPerMicron]}]] -status PLACED
    [$inst findITerm A] connect [$block findNet $input]
    [$inst findITerm Y] connect [$block findNet $output]
}

proc clock_net {name} {
    [odb::dbNet_create [ord::get_db_block] $name] setSigType CLOCK
}

set clock_cell BUFx12_ASAP7_75t_L
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set port_y [expr {[[$clock_port getBBox] yCenter] / double($dbu)}]

# The tiles and SRAMs leave the port net. The SRAMs go back on a leaf of
# the register tree after it is built, since the tree builder would
# otherwise put them on a macro tree of their own, far from the flops.
set srams {}
foreach iterm [$port_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master getName] eq "fakeram_256x128"} {
        lappend srams $iterm
        $iterm disconnect
    } elseif {[$master getName] eq "scp_tile"} {
        $iterm disconnect
    }
}
if {[llength $srams] != 4} {
    error "cts_top: expected 4 SRAM clock pins on clk, found [llength $srams]"
}

# trunk: up the channel to the spine centre
clock_net clk_trunk
clock_net clk_spine
clock_buffer clk_trunk_port $clock_cell $root_x [expr {$port_y + 2.0}] [$port_net getName] clk_trunk
clock_buffer clk_trunk_spine $clock_cell $root_x [expr {$spine_low + 2.0}] clk_trunk clk_spine

# H-tree: root, quarter points, one branch buffer for each pair of tiles,
# and a buffer beside each tile's clock pin. With the branch buffer driving
# both tiles' pins 50 um away, the clock reached a tile's first buffer at
# 104 ps of slew at SS and took 44 ps there against 23 ps in the tile's own
# timing, which the tile's view, written with a sharp clock edge, leaves
# out (flat-03).
clock_net clk_htree
clock_buffer clk_htree_root $clock_cell $root_x $spine_y clk_spine clk_htree
set tile_buffers {}
foreach side {west east} x [list $west_x $east_x] row_pair {{0 1} {2 3}} {
    clock_net clk_quarter_$side
    clock_buffer clk_quarter_$side $clock_cell $x $spine_y clk_htree clk_quarter_$side
    foreach row {south north} tiles_in_row [list $south_row $north_row] offset [list -$branch_offset $branch_offset] {
        set branch clk_branch_${side}_$row
        clock_net $branch
        clock_buffer $branch $clock_cell $x [expr {$spine_y + $offset}] clk_quarter_$side $branch
        foreach column $row_pair {
            lassign [lindex $tiles_in_row $column] tile pin_x
            set name clk_tile_[expr {$column + ($row eq "north" ? 4 : 0)}]
            clock_net $name
            clock_buffer $name $clock_cell $pin_x [expr {$spine_y + $offset}] $branch $name
            [$tile findITerm clk] connect [$block findNet $name]
            lappend tile_buffers $name
        }
    }
}

# Register taps: each quarter buffer also drives a gate tap and a flop tap
# for each of its two tile columns, so that boundary paths share the clock
# down to the quarter point. The clock gates and the ungated flops of one
# column hang on trees of their own, which can be delayed as a whole.
set taps {}
foreach side {west east} x [list $west_x $east_x] pair {{0 1} {2 3}} {
    foreach column $pair {
        foreach kind {gate flop} offset {2.0 -2.0} {
            clock_net clk_${kind}s_$column
            clock_buffer clk_${kind}_tap_$column $clock_cell $x [expr {$spine_y + $offset}] clk_quarter_$side clk_${kind}s_$column
            lappend taps clk_${kind}_tap_$column
        }
    }
}
foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getName] ne "clk_trunk_port"} {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set column [expr {($x >= $west_x) + ($x >= $root_x) + ($x >= $east_x)}]
        set kind [expr {[string match ICG* [[$inst getMaster] getName]] ? "gate" : "flop"}]
        $iterm disconnect
        $iterm connect [$block findNet clk_${kind}s_$column]
    }
}

# Clock gates whose registers lie far apart are split by location before
# the tree is built: the registers, taken from west to east, join the first
# part that they leave at most split_part_um wide and high, and each part but the
# one nearest the gate gets its own copy of the gate at the part's centre,
# on the same enable and test enable. On clk a copy hangs on the gate tap of
# the tile column it stands in. The balancing below then delays each part as
# a group of its own. The register block's APB capture gate has 45 registers
# across 445 um of the die (the APB setup gate on pclk likewise); the tree
# builder cloned it at the two north corners and left 18 registers from
# x = 145 to 329 um on the original's leaf, and the one 92 um from the gate
# got the clock 94 ps after the port registers' mean at SS, against a port
# skew limit of 53.3 ps (top-signoff-12).
set split_span_um 120.0
set split_part_um 60.0
proc split_parts {iterms part_dbu} {
    set parts {}
    foreach iterm [lsort -command {apply {{a b} {expr {[lindex [$a getAvgXY] 1] - [lindex [$b getAvgXY] 1]}}}} $iterms] {
        lassign [$iterm getAvgXY] - x y
        set placed 0
        for {set k 0} {$k < [llength $parts]} {incr k} {
            lassign [lindex $parts $k] x0 y0 x1 y1 members
            set x0 [expr {min($x0, $x)}]; set x1 [expr {max($x1, $x)}]
            set y0 [expr {min($y0, $y)}]; set y1 [expr {max($y1, $y)}]
            if {$x1 - $x0 <= $part_dbu && $y1 - $y0 <= $part_dbu} {
                lset parts $k [list $x0 $y0 $x1 $y1 [lappend members $iterm]]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend parts [list $x $y $x $y [list $iterm]]
        }
    }
    return [lmap part $parts {lindex $part 4}]
}
set split_gates 0
set split_copies 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [set gated [[$inst findITerm GCLK] getNet]] eq "NULL"} {
        continue
    }
    set loads {}
    foreach iterm [$gated getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend loads $iterm
        }
    }
    if {![llength $loads]} {
        continue
    }
    set xs [lmap iterm $loads {lindex [$iterm getAvgXY] 1}]
    set ys [lmap iterm $loads {lindex [$iterm getAvgXY] 2}]
    if {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) <= $split_span_um * $dbu} {
        continue
    }
    lassign [$inst getLocation] gate_x gate_y
    set parts {}
    foreach part [split_parts $loads [expr {$split_part_um * $dbu}]] {
        set x [expr {[tcl::mathop::+ {*}[lmap iterm $part {lindex [$iterm getAvgXY] 1}]] / double([llength $part])}]
        set y [expr {[tcl::mathop::+ {*}[lmap iterm $part {lindex [$iterm getAvgXY] 2}]] / double([llength $part])}]
        lappend parts [list [expr {abs($x - $gate_x) + abs($y - $gate_y)}] $x $y $part]
    }
    set parts [lsort -real -index 0 $parts]
    set clock_net [[$inst findITerm CLK] getNet]
    set count 0
    foreach part [lrange $parts 1 end] {
        lassign $part - x y iterms
        incr count
        set name "[$inst getName]_part$count"
        set copy [odb::dbInst_create $block [$inst getMaster] $name]
        $copy setLocation [expr {round($x)}] [expr {round($y)}]
        $copy setPlacementStatus PLACED
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} && [[$iterm getMTerm] getName] ni {CLK GCLK}} {
                [$copy findITerm [[$iterm getMTerm] getName]] connect $net
            }
        }
        set copy_clock $clock_net
        if {[regexp {^clk_gates_\d$} [$clock_net getName]]} {
            set column [expr {($x >= $west_x * $dbu) + ($x >= $root_x * $dbu) + ($x >= $east_x * $dbu)}]
            set copy_clock [$block findNet clk_gates_$column]
        }
        [$copy findITerm CLK] connect $copy_clock
        set copy_gated [odb::dbNet_create $block "${name}_gclk"]
        $copy_gated setSigType CLOCK
        [$copy findITerm GCLK] connect $copy_gated
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $copy_gated
        }
        puts [format "cts_top: %s at (%.1f, %.1f) on %s drives %d registers" $name [expr {$x / $dbu}] [expr {$y / $dbu}] \
            [$copy_clock getName] [llength $iterms]]
    }
    puts [format "cts_top: %s keeps %d of its %d registers" [$inst getName] [llength [lindex $parts 0 3]] [llength $loads]]
    incr split_gates
    incr split_copies $count
}
puts "cts_top: $split_gates clock gates spanning more than $split_span_um um split into $split_copies more parts"

# Legalize the hand-placed buffers, then fix them, so that later stages
# keep the tree as built.
set hand_buffers [lmap name [concat {clk_trunk_port clk_trunk_spine clk_htree_root clk_quarter_west clk_quarter_east
    clk_branch_west_south clk_branch_west_north clk_branch_east_south clk_branch_east_north} $tile_buffers $taps] {
    $block findInst $name
}]
detailed_placement
foreach inst $hand_buffers {
    $inst setPlacementStatus FIRM
    lassign [$inst getLocation] x y
    puts [format "cts_top: %s at (%.3f, %.3f)" [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# register and APB trees: the taps' nets, pclk, and every gated net below them
set tree_nets [concat [lmap tap $taps {[[[$block findInst $tap] findITerm Y] getNet] getName}] \
    [[[$block findBTerm pclk] getNet] getName]]
foreach root $tree_nets {
    foreach iterm [[$block findNet $root] getITerms] {
        set gate [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match ICG* [[$gate getMaster] getName]]} {
            lappend tree_nets [[[$gate findITerm GCLK] getNet] getName]
        }
    }
}
puts "cts_top: [llength $tree_nets] nets for the register and APB trees"
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [join $tree_nets] -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} -sink_clustering_enable -no_insertion_delay \
    -dont_use_dummy_load

# The tree builder clones clock gates whose registers lie far apart, and
# leaves a clone's clock pin unconnected when the gate hangs straight on the
# clock port (pclk: two clones of the APB setup gate in the trial top after
# the stream slices were held at their pins). On pclk, such a clone takes
# the clock net of the gate it was cloned from.
# On clk, a clone takes the nearest net of the register trees of the
# column that it stands in, at any level, and the balancing below delays it
# to its target. The register block's APB capture gate (column 2) has
# registers beside the write-data and address pins at both north corners of
# the die, and the builder placed a clone at each corner on column 2's own
# tree: the north-east clone's 22 registers got the clock 166 ps after the
# port registers' mean, behind 266 um of wire and five long-wire buffers,
# and set the sign-off's port skew, output setup and scan hold misses
# (top-signoff-11). The nearest leaf of a gate tree stood 74 um from the
# north-east clone and 147 um from the north-west one.
proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc nets_below {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            lappend nets {*}[nets_below [[$inst findITerm Y] getNet]]
        }
    }
    return $nets
}

# The register tap above a clock net through the tree's buffers, or ""
proc tap_above {net} {
    while {[set driver [clock_driver $net]] ne "" && [$driver getName] ni $::taps} {
        if {![string match BUF* [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return [expr {$driver eq "" ? "" : [$driver getName]}]
}

# Take away a tree buffer that drives nothing, and those above it that then
# drive nothing
proc input_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        incr count [$iterm isInputSignal]
    }
    return $count
}
proc drop_unloaded {net} {
    while {$net ne "NULL" && [input_count $net] == 0} {
        set driver [clock_driver $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]] || [$driver getName] in $::taps} {
            return
        }
        set above [[$driver findITerm A] getNet]
        puts "cts_top: [$driver getName] drives nothing and is removed"
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $above
    }
}

set mended 0
set moved 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || ![regexp {^clone_\d+_(.*)$} [$inst getName] -> original]} {
        continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
        if {[set source [$block findInst $original]] eq "NULL"} {
            error "cts_top: clock gate [$inst getName] has no clock and its original $original is gone"
        }
        set clock_net [[$source findITerm CLK] getNet]
        [$inst findITerm CLK] connect $clock_net
        incr mended
    }
    set tap [tap_above $clock_net]
    if {![regexp {^clk_gate_tap_(\d)$} $tap -> tree_column]} {
        continue
    }
    lassign [$inst getLocation] x y
    set column [expr {($x >= $west_x * $dbu) + ($x >= $root_x * $dbu) + ($x >= $east_x * $dbu)}]
    if {$column == $tree_column} {
        continue
    }
    set nearest ""
    foreach leaf [concat {*}[lmap kind {gate flop} {nets_below [[[$block findInst clk_${kind}_tap_$column] findITerm Y] getNet]}]] {
        lassign [[clock_driver $leaf] getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $leaf
            set nearest_distance $distance
        }
    }
    if {$nearest eq ""} {
        error "cts_top: the register trees of column $column have no net for [$inst getName]"
    }
    [$inst findITerm CLK] disconnect
    drop_unloaded $clock_net
    [$inst findITerm CLK] connect $nearest
    incr moved
    puts [format "cts_top: %s at (%.1f, %.1f) moved from column %d's gate tree to net %s of column %d's trees, %.1f um away" \
        [$inst getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $tree_column [$nearest getName] $column \
        [expr {double($nearest_distance) / $dbu}]]
}
puts "cts_top: $moved cloned clock gates moved to the register trees of their column"
puts "cts_top: $mended cloned clock gates connected to their original's clock net"

# A clone's gated net was not among the nets that the builder was given, so
# it gets no tree: on top-route-06 the ICGx1 of a clone of the APB setup
# gate drove its 20 registers straight, and their clock pins read 141.8 ps
# of slew at TT against 60 ps (top-signoff-08). Each clock gate that drives
# more than a few registers straight gets one BUFx12 at their centre.
estimate_parasitics -placement
set gate_buffers 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set sinks 0
    set x 0
    set y 0
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] eq $inst} {
            continue
        }
        # a buffer, inverter or gate below it: the net has a tree
        if {[regexp {^(BUF|INV|ICG|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
            set sinks -1
            break
        }
        lassign [$iterm getAvgXY] - px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
        incr sinks
    }
    if {$sinks <= 4} {
        continue
    }
    insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx12_ASAP7_75t_L \
        -location [list [expr {double($x) / $sinks / $dbu}] [expr {double($y) / $sinks / $dbu}]] \
        -buffer_name gate_tree -net_name gate_tree
    incr gate_buffers
}
puts "cts_top: $gate_buffers clock gates that drove their registers straight buffered"
estimate_parasitics -placement

# The builder leaves leaf wires of up to 200 um between scattered flops,
# which slewed clock pins by up to 240 ps at the slow corner. The long
# wires are split with the tree's own buffers, and only below the register
# taps. For that step clk is defined at the taps, so that the hand-built
# nets above them belong to no clock.
set other_buffers [get_lib_cells -filter "is_buffer && name !~ BUFx4_ASAP7_75t_L && name !~ BUFx8_ASAP7_75t_L && name !~ BUFx12_ASAP7_75t_L"]
set_dont_use $other_buffers
create_clock -name clk -period [get_property [get_clocks clk] period] \
    [get_pins -of_objects [get_cells $taps] -filter "direction == output"]
repair_clock_nets -max_wire_length 60
unset_dont_use $other_buffers
set_dont_use $::env(DONT_USE)
read_sdc $::env(SDC)
detailed_placement

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Midpoint of the early and late arrival of a clock's rising edge at one
# corner, in ps, as the port budgets count it
proc clock_arrival {pin corner {clock clk}} {
    set times {}
    foreach side {min max} {
        set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[lindex [$path tag] 1] eq $corner && [lindex [$path tag] 3] eq $clock} {
                lappend times [sta::time_sta_ui [$path arrival]]
            }
        }
        $paths finish
    }
    if {![llength $times]} {
        error "cts_top: $clock does not reach [get_full_name $pin] at the $corner corner"
    }
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Tile insertion delay: the middle of the tile's register latencies. The
# report must cover the slow corner alone, since with both corners loaded
# its minimum is the fast corner's.
set report [open $::env(TILE_LATENCY_REPORT)]
set tile_latency ""
foreach line [split [read $report] "\n"] {
    if {$tile_latency eq "" && [regexp {^\s*([-\d.]+)\s+([-\d.]+)\s+latency$} $line -> early late]} {
        set tile_latency [expr {($early + $late) / 2}]
    }
}
close $report
if {$tile_latency eq ""} {
    error "cts_top: no latency line in $::env(TILE_LATENCY_REPORT)"
}

proc tile_pins {} {
    return [get_pins -of_objects [get_cells -filter "ref_name == scp_tile"] -filter "name == clk"]
}

proc tile_target {tile_latency} {
    sta::worst_slack_cmd max
    return [expr {[mean [lmap pin [tile_pins] {clock_arrival $pin slow}]] + $tile_latency}]
}

# The first clock gate and the register tap above a clock net. The pclk
# tree has no tap and is named after its clock instead.
proc tree_above {net} {
    set gate ""
    while {[set driver [clock_driver $net]] ne "" && [$driver getName] ni $::taps} {
        if {[string match ICG* [[$driver getMaster] getName]]} {
            if {$gate eq ""} {
                set gate $driver
            }
            set net [[$driver findITerm CLK] getNet]
        } else {
            set net [[$driver findITerm A] getNet]
        }
    }
    return [list $gate [expr {$driver eq "" ? "pclk" : [$driver getName]}]]
}

# Register groups: the flops behind one clock gate, delayed at the gate's
# clock pin, and the ungated flops or the SRAM of one leaf net, delayed at
# their own clock pins. Each group maps to its delay points, its registers,
# its tap and its clock.
proc register_groups {} {
    set groups {}
    set trees {}
    foreach clock {clk pclk} {
        foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
            if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] getName] eq "scp_tile"} {
                continue
            }
            set leaf [[sta::sta_to_db_pin $pin] getNet]
            if {![dict exists $trees $leaf]} {
                dict set trees $leaf [tree_above $leaf]
            }
            lassign [dict get $trees $leaf] gate tap
            set name [expr {$gate ne "" ? [$gate getName] : [$leaf getName]}]
            if {![dict exists $groups $name]} {
                dict set groups $name [list [expr {$gate ne "" ? [get_pins $name/CLK] : {}}] {} $tap $clock]
            }
            lassign [dict get $groups $name] loads members
            if {$gate eq ""} {
                lappend loads $pin
            }
            dict set groups $name [list $loads [lappend members $pin] $tap $clock]
        }
    }
    return $groups
}

proc group_latencies {groups} {
    sta::worst_slack_cmd max
    return [dict map {name group} $groups {
        mean [lmap pin [lindex $group 1] {clock_arrival $pin slow [lindex $group 3]}]
    }]
}

# Delay the given loads by one buffer placed at their centre. A group of
# flops on one leaf gets a BUFx12: a BUFx4 driving a whole leaf slewed the
# APB request register's clock to 130 ps at TT (top-signoff-06). Placed at
# the first load, the pclk leaf's buffers stood beside the APB response
# registers and drove the reset synchronizers 75 um away, at 62.9 ps of
# slew at TT against 60 ps (top-signoff-11).
proc delay_loads {loads} {
    set x 0
    set y 0
    foreach load $loads {
        lassign [[sta::sta_to_db_pin $load] getAvgXY] - load_x load_y
        set x [expr {$x + double($load_x) / [llength $loads]}]
        set y [expr {$y + double($load_y) / [llength $loads]}]
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    if {[llength $loads] > 1} {
        set net [list -net [get_nets -of_objects [lindex $loads 0]]]
    } else {
        set net {}
    }
    set cell [expr {[llength $loads] > 1 ? "BUFx12_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
    insert_buffer -buffer_cell $cell {*}$net -load_pins $loads \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clk_delay -net_name clk_delay
}

# SRAM clocks: each on the leaf net of the nearest ungated flop, through a
# BUFx4 of its own, since its 25 fF clock pin would slow the flops' leaf
set groups [register_groups]
set flops [concat {*}[lmap group [dict values $groups] {
    expr {[string match clk_flop_tap_* [lindex $group 2]] ? [lindex $group 1] : {}}
}]]
foreach sram $srams {
    lassign [$sram getAvgXY] - x y
    set nearest ""
    foreach pin $flops {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] - flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $pin
            set nearest_distance $distance
        }
    }
    $sram connect [[sta::sta_to_db_pin $nearest] getNet]
    puts [format "cts_top: %s on the leaf of %s, %.1f um away" [[$sram getInst] getName] [get_full_name $nearest] \
        [expr {double($nearest_distance) / $dbu}]]
}
estimate_parasitics -placement
foreach sram $srams {
    lassign [$sram getAvgXY] - x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins [[$sram getInst] getName]/clk] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clk_sram -net_name clk_sram
}

# Delay each register tree as a whole, or the tiles if a tree is late, so
# that the latest tenth of each tree's groups meets the tiles' registers.
# The step is the delay of a BUFx4 in a chain at the slow corner, which the
# rounds below measure again.
set step 24.0
set groups [register_groups]
set latencies [group_latencies $groups]
set floors {}
foreach tap [concat $taps pclk] {
    set tree [lsort -real [dict values [dict filter $latencies script {name latency} {
        expr {[lindex [dict get $groups $name] 2] eq $tap}
    }]]]
    dict set floors $tap [lindex $tree [expr {int(ceil(0.9 * ([llength $tree] - 1)))}]]
    puts [format "cts_top: %s, %d groups from %.1f to %.1f ps, tenth latest %.1f ps" $tap [llength $tree] \
        [lindex $tree 0] [lindex $tree end] [dict get $floors $tap]]
}
set target [tile_target $tile_latency]
puts [format "cts_top: tile target %.1f ps, of which %.1f ps inside the tile" $target $tile_latency]
set latest [tcl::mathfunc::max {*}[lmap tap $taps {dict get $floors $tap}]]
set tile_delay [expr {max(0, round(($latest - $target) / $step))}]
for {set k 0} {$k < $tile_delay} {incr k} {
    foreach branch {clk_branch_west_south clk_branch_west_north clk_branch_east_south clk_branch_east_north} {
        delay_loads [get_pins $branch/A]
    }
}
estimate_parasitics -placement
set targets [dict create clk [tile_target $tile_latency] pclk [dict get $floors pclk]]
set tap_delays {}
foreach tap $taps {
    dict set tap_delays $tap [expr {max(0, int(([dict get $targets clk] - [dict get $floors $tap]) / $step))}]
    for {set k 0} {$k < [dict get $tap_delays $tap]} {incr k} {
        delay_loads [get_pins $tap/A]
    }
}
puts [format "cts_top: %d buffers ahead of each branch buffer, %d ahead of the taps, targets %s" \
    $tile_delay [tcl::mathop::+ {*}[dict values $tap_delays]] $targets]

# Bring every group that is early by more than half a step up to its
# clock's target, one buffer a round.
estimate_parasitics -placement
set latencies [group_latencies $groups]
set group_delays 0
for {set round 1} {$round <= 12} {incr round} {
    set early [dict filter $latencies script {name latency} {
        expr {$latency < [dict get $targets [lindex [dict get $groups $name] 3]] - $step / 2}
    }]
    puts [format "cts_top: round %d, %d groups early, step %.1f ps" $round [dict size $early] $step]
    if {![dict size $early]} {
        break
    }
    dict for {name latency} $early {
        delay_loads [lindex [dict get $groups $name] 0]
        incr group_delays
    }
    estimate_parasitics -placement
    set latencies [group_latencies $groups]
    set step [mean [lmap {name latency} $early {expr {[dict get $latencies $name] - $latency}}]]
}
set late [dict filter $latencies script {name latency} {
    expr {$latency > [dict get $targets [lindex [dict get $groups $name] 3]] + $step / 2}
}]
puts [format "cts_top: %d buffers ahead of register groups, %d groups still early, %d late by up to %.1f ps" \
    $group_delays [dict size $early] [dict size $late] \
    [tcl::mathfunc::max 0 {*}[lmap {name latency} $late {expr {$latency - [dict get $targets [lindex [dict get $groups $name] 3]]}}]]]

detailed_placement
estimate_parasitics -placement
report_clock_skew -scenes slow -include_internal_latency > $level/reports/6_tree.skew.txt
report_clock_latency -scenes slow -include_internal_latency > $level/reports/6_tree.latency.txt

# The tree's buffers below a net, through its clock gates
proc tree_buffers {net} {
    set buffers {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm isInputSignal] && [string match BUF* $master]} {
            lappend buffers $inst {*}[tree_buffers [[$inst findITerm Y] getNet]]
        } elseif {[$iterm isInputSignal] && [string match ICG* $master]} {
            lappend buffers {*}[tree_buffers [[$inst findITerm GCLK] getNet]]
        }
    }
    return $buffers
}

# Repair must not resize the tree: a swap to SLVT of one quarter buffer had
# moved its four tiles by 9 ps. The buffers stay fixed for the later stages.
# The clock gates are left free, since scan_en has yet to be buffered to
# their test enables in the repair stage.
foreach port {clk pclk} {
    foreach inst [tree_buffers [[$block findBTerm $port] getNet]] {
        $inst setDoNotTouch 1
    }
}

# tile clock pins, register groups and SRAM clock pins at both corners
set groups [register_groups]
set report [open $level/reports/6_cts.tile_clock.txt w]
puts $report "Arrival of the rising clock edge, midway between early and late, in ps"
puts $report [format "tile insertion delay from %s: %.1f" $::env(TILE_LATENCY_REPORT) $tile_latency]
puts $report [format "delay buffers: %d ahead of each branch buffer, %d ahead of the register taps, %d ahead of register groups" \
    $tile_delay [tcl::mathop::+ {*}[dict values $tap_delays]] $group_delays]
puts $report "\nbuffers from the clock port to each tile"
foreach tile $tiles {
    set chain {}
    set driver [clock_driver [[[lindex $tile 0] findITerm clk] getNet]]
    while {$driver ne ""} {
        set chain [linsert $chain 0 [$driver getName]]
        set driver [clock_driver [[$driver findITerm A] getNet]]
    }
    puts $report "[[lindex $tile 0] getName]/clk: [join $chain { > }]"
}
sta::worst_slack_cmd max
foreach corner {slow fast} {
    puts $report "\n$corner corner"
    set arrivals {}
    foreach pin [tile_pins] {
        lappend arrivals [clock_arrival $pin $corner]
        puts $report [format "  %-50s %7.1f" [get_full_name $pin] [lindex $arrivals end]]
    }
    set tile_mean [mean $arrivals]
    puts $report [format "  tile pins: mean %.1f, spread %.1f" $tile_mean \
        [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
    if {$corner eq "slow"} {
        puts $report [format "  tile registers: %.1f, the tile pins' mean plus the insertion delay" \
            [expr {$tile_mean + $tile_latency}]]
    }
    foreach iterm $srams {
        set pin [get_pins [[$iterm getInst] getName]/clk]
        puts $report [format "  %-50s %7.1f" [get_full_name $pin] [clock_arrival $pin $corner]]
    }
    foreach label {"clk registers behind clock gates" "clk registers without a gate" "pclk registers"} \
        pattern {clk_gate_tap_* clk_flop_tap_* pclk} {
        set arrivals {}
        dict for {name group} $groups {
            if {[string match $pattern [lindex $group 2]]} {
                foreach pin [lindex $group 1] {
                    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
                        lappend arrivals [clock_arrival $pin $corner [lindex $group 3]]
                    }
                }
            }
        }
        set arrivals [lsort -real $arrivals]
        puts $report [format "  %s: %d, from %.1f to %.1f, mean %.1f, 5%% below %.1f, 5%% above %.1f" \
            $label [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] [mean $arrivals] \
            [lindex $arrivals [expr {[llength $arrivals] / 20}]] [lindex $arrivals [expr {[llength $arrivals] * 19 / 20}]]]
    }
}
puts $report [format "\ngroups later than their target by more than half a step (%.1f ps), at the slow corner" $step]
dict for {name latency} [group_latencies $groups] {
    set over [expr {$latency - [dict get $targets [lindex [dict get $groups $name] 3]]}]
    if {$over > $step / 2} {
        puts $report [format "  %-60s %4d registers, mean %.1f, %.1f late" $name [llength [lindex [dict get $groups $name] 1]] $latency $over]
    }
}
close $report

# The tree's buffers and their output nets were made under one name, which a
# Verilog netlist cannot hold in one module (Yosys stops on the final
# netlist): each such net takes a suffix.
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
        incr renamed
    }
}
puts "cts_top: $renamed nets renamed apart from the buffers of their names"

global_connect
write_db $level/6_1_tree.odb
