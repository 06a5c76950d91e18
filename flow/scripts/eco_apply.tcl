# The ECO's swaps (eco.tcl), made on the routed database: each listed cell
# takes the listed master, which has the same layout in another threshold
# voltage, so no wire changes.
source flow/scripts/open.tcl
read_db $::env(INPUT_DB)

set db [ord::get_db]
set block [ord::get_db_block]
set in [open $level/reports/7_3_eco.swaps.txt]
set count 0
foreach line [split [read $in] \n] {
    if {$line eq ""} {
        continue
    }
    lassign [split $line " "] name from to
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
        error "eco_apply: $name is not a $from in [file tail $::env(INPUT_DB)]"
    }
    set master [$db findMaster $to]
    if {$master eq "NULL"} {
        error "eco_apply: no master $to"
    }
    $inst swapMaster $master
    incr count
}
close $in
puts "eco_apply: $count cells swapped"
write_db $level/7_3_eco.odb
