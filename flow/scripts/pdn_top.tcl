# Top grid: rails and M5/M6 straps for the spine's cells, M7 straps over the
# whole die onto the tiles' M6 pins, M8 and M9 meshes under the bumps, and
# M5 straps over the SRAMs' M4 supply pins
source flow/scripts/open.tcl
open_stage

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# The M9 straps are the top's supply pins. The bumps sit at (25 + 50i, 25 + 50j)
# um, each a 16 um square. M8 and M9 carry power only, in VDD and VSS straps
# of 1.6 um (the deck allows at most 2 um) every 8 um a net, so every bump
# covers at least one strap of each net and the meshes spread the current
# between bumps. With one pair of straps a bump column and row, sign-off
# read a drop of 16.9 mV on top-route-03 (top-signoff-06), and the straps'
# resistance alone (0.25 ohm a micron at 0.401 ohm a square) comes to about
# 8 mV of it by estimate, with each bump's 5.4 mA split four ways over 50 um.
set core [[ord::get_db_block] getCoreArea]
set core_x [expr {[$core xMin] / 1000.0}]
set core_y [expr {[$core yMin] / 1000.0}]
set mesh_width 1.6
set mesh_spacing 2.4
set mesh_pitch 8.0
set mesh_first 1.5

define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.512 -pitch $::env(M7_STRAP_PITCH_UM) -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
    -offset [expr {$mesh_first - $core_y}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
    -offset [expr {$mesh_first - $core_x}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays break the cut spacing between M6 and M7 and between M8 and M9.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# tiles: the top's M7 straps land on each tile's M6 pins
define_pdn_grid -name tiles -macro -cells scp_tile -halo {1 1 1 1}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAMs: M5 straps across the horizontal M4 supply pins, up to the core's M6
define_pdn_grid -name srams -macro -cells fakeram_256x128 -halo {2 2 2 2}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

# The tile's abstract leaves M6 open between its own straps, for the top's
# signals. The core grid's M6 straps would run over the tiles too, beside
# the tiles' straps, and take about 210 tracks a tile row, so they are kept
# off the tiles by obstructions that stand only while the grid is built.
set keep_off {}
set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "scp_tile"} {
        set box [$inst getBBox]
        lappend keep_off [odb::dbObstruction_create $block $m6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

pdngen

foreach obstruction $keep_off {
    odb::dbObstruction_destroy $obstruction
}

check_power_grid -net VDD
check_power_grid -net VSS
write_db $level/4_pdn.odb
