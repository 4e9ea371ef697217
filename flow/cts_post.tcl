# Timing repair after the clock tree

set block [ord::get_db_block]

# Find the clock port behind a net
# Buffers and inverters of the tree are followed up; a clock gate ends the
# walk, so only free-running branches of the port's clock are returned.
proc clock_source {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
            return ""
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return ""
}

# Collect the free-running leaf nets of each clock
# A leaf net is driven by a tree buffer and reaches register clock pins.
set leaves {}
foreach inst [$block getInsts] {
    if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set sinks 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match *DF* [$master getName]]} {
            incr sinks
        }
    }
    if {$sinks == 0} continue
    set source [clock_source $net]
    if {$source eq ""} continue
    lassign [$inst getLocation] x y
    dict lappend leaves $source [list $net $x $y]
}

# Hang each SRAM on the nearest leaf of its clock
# Its clock pin lies on the macro's pin edge, so distance is measured from
# that pin, and the leaf buffer then drives one more load over a short wire.
foreach entry $::gacrux_sram_clocks {
    lassign $entry name old_net
    set inst [$block findInst $name]
    set pin [$inst findITerm clk]
    set box [$pin getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set source [clock_source [$block findNet $old_net]]
    if {$source eq "" || ![dict exists $leaves $source]} {
        error "cts_post: no free-running leaf of the clock of $name ($old_net)"
    }
    set best ""
    set best_distance 0
    foreach leaf [dict get $leaves $source] {
        lassign $leaf net x y
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    $pin connect $best
    puts [format "cts_post: %s clock on %s, %.1f um from its buffer" $name [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Read the constraints again
# Port budgets count from the mean clock arrival, which exists only once the
# tree is built, so the SDC is sourced again with clock_tree_built set.
set ::clock_tree_built 1
read_sdc $::env(GACRUX_FLOW_SDC)

# Hold test_mode low from here on
# With it free, the shift mode's raw resets reach every flop under the
# functional bound of one clk period, which no shift path has to meet. The
# shift mode times them against its own period at sign-off.
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
report_clock_min_period
report_worst_slack -max
report_worst_slack -min

# A tree trial stops here
# Trials of tree settings are judged on the tree itself and the slack before
# repair, so they skip the repair that a flow run makes below.
if {[info exists ::env(GACRUX_CTS_TRIAL)] && $::env(GACRUX_CTS_TRIAL)} {
    puts "cts_post: tree trial, repair skipped"
    return
}

# Repair and legalize
# Setup repair is bounded to the worst fifth of the failing endpoints, since
# most of the remaining loss is clock skew that the tree must fix. Hold is
# repaired in full, shift paths included.
repair_timing -setup -setup_margin 0 -repair_tns 20 -max_passes 4 -verbose
repair_timing -hold -hold_margin 10 -verbose
detailed_placement
check_placement -verbose
global_connect
report_worst_slack -max
report_worst_slack -min
