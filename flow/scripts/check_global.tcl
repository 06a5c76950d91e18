# Checks on a globally placed level: constraints, macros and supplies
source flow/scripts/open.tcl

read_libraries
read_db $::env(INPUT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

set failures 0

proc fail {message} {
    global failures
    puts "FAIL  $message"
    incr failures
}

# constraints that match nothing
# The SDC is read into a log of its own, since OpenSTA only warns (STA-0366
# and its neighbours) when a name finds no object, and then drops that part.
set sdc_log $::env(LEVEL_DIR)/logs/check_global.sdc.log
tee -quiet -file $sdc_log [list read_sdc $::env(CHECK_SDC)]
set log [open $sdc_log]
set unmatched 0
while {[gets $log line] >= 0} {
    if {[regexp {STA-0(36[0-9]|37[0-9]|471)} $line]} {
        fail "constraint matches nothing: $line"
        incr unmatched
    }
}
close $log
puts "constraints: $unmatched that match nothing, in $::env(CHECK_SDC)"

# unconstrained endpoints, unclocked registers and loops
set check_log $::env(LEVEL_DIR)/logs/check_global.setup.log
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks -no_input_delay -no_output_delay > $check_log
set log [open $check_log]
set lines 0
while {[gets $log line] >= 0} {
    if {[string trim $line] ne ""} {
        incr lines
        fail "check_setup: $line"
    }
}
close $log
puts "check_setup: $lines lines of findings"

# macros inside the core, on the grid and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set box [$inst getBBox]
    if {![$inst isFixed]} {
        fail "macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro [$inst getName] lies outside the core"
    }
    set location [$inst getLocation]
    if {[lindex $location 0] % $grid != 0 || [lindex $location 1] % $grid != 0} {
        fail "macro [$inst getName] is off the manufacturing grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set first [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set second [[lindex $macros $j] getBBox]
        if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
            [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
            fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}
puts "macros: [llength $macros] checked"

# every supply pin on a supply net
set supply_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        incr supply_pins
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq ""} {
            fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        } elseif {[$net getSigType] ne $type} {
            fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], a [$net getSigType] net"
        }
    }
}
puts "supplies: $supply_pins supply pins checked"

if {$failures > 0} {
    puts "check_global: $failures failures"
    exit 1
}
puts "check_global: passed"
