# Placed design checks for CI

set failures 0
proc verdict {name problems} {
    upvar failures failures
    if {[llength $problems]} {
        puts "ci_checks: FAIL $name ([llength $problems]): [lrange $problems 0 9]"
        incr failures
    } else {
        puts "ci_checks: ok $name"
    }
}

# Load the placed database
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(GACRUX_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "ci_checks: [$block getName] from $::env(GACRUX_ODB)"

# Read the mode's constraints
# Every warning that the timer prints while reading the SDC is taken as a
# failure, which catches a name that matches nothing (STA-0366 and the like).
set sdc $::env(GACRUX_SDC)
set mode [file rootname [file tail $sdc]]
puts "ci_checks: reading $sdc"
tee -variable log -quiet [list read_sdc $sdc]
set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $log]
verdict "$mode constraints read cleanly" $warnings

# Find unconstrained endpoints
# OpenSTA passes no clock edge through an ICG whose SE is held at 1 by case
# analysis, so in the shift mode every register behind a gate, and each path
# from one, would read as unconstrained although sign-off times them. The
# check therefore runs with scan_en free in that mode, and the SE pins of
# the gates and the scan flops, which the mode holds constant, are not
# counted.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}
tee -variable log -quiet {check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks}
set problems {}
foreach line [split [string trim $log] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "Warning: There*" $line]} continue
    if {$mode eq "shift" && [regexp {^(.*)/SE$} $line -> name]} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
        if {$inst ne "NULL" && [regexp {^(ICG|SDFH)} [[$inst getMaster] getName]]} continue
    }
    lappend problems $line
}
verdict "$mode check_setup" $problems

# Check the macros
# Each must be placed and fixed, inside the core polygon, on the
# manufacturing grid, and clear of every other macro.
set core [$block getCoreArea]
set rows_east 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] == [$core yMax]} {
        set rows_east [expr {max($rows_east, [$box xMax])}]
    }
}
set notch_south [$core yMin]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > $rows_east} {
        set notch_south [expr {max($notch_south, [$box yMax])}]
    }
}
set grid [expr {round([[[ord::get_db] getTech] getManufacturingGrid])}]
set macros {}
set problems {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "$name lies outside the core"
    }
    if {[$box xMax] > $rows_east && [$box yMax] > $notch_south} {
        lappend problems "$name reaches into the notch"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend problems "$name is off the manufacturing grid"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    lassign [lindex $macros $i] name_a ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        lassign [lindex $macros $j] name_b bx0 by0 bx1 by1
        if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
            lappend problems "$name_a overlaps $name_b"
        }
    }
}
if {[llength $macros] != 8} {
    lappend problems "[llength $macros] macros instead of 8"
}
verdict "macros placed legally" $problems

# Check the supplies
# Every supply pin must sit on a net of its kind, and each supply net must
# pass the grid check on its fixed shapes.
set problems {}
set connected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend problems "[$inst getName]/[[$iterm getMTerm] getName]"
        } else {
            incr connected
        }
    }
}
puts "ci_checks: $connected supply pins connected"
verdict "supply pins connected" $problems
foreach net {VDD VSS} {
    set problems {}
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend problems $message
    }
    verdict "grid check on $net" $problems
}

# Report the verdict
if {$failures} {
    puts "ci_checks: FAIL ($failures checks)"
    exit 1
}
puts "ci_checks: pass"
