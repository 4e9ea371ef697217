# Clock gate split by placement

set block [ord::get_db_block]
set most $::env(GACRUX_ICG_GROUP)
set span [expr {[info exists ::env(GACRUX_LEAF_SPAN)] ? round($::env(GACRUX_LEAF_SPAN) * [$block getDbUnitsPerMicron]) : 0}]

# Cut a load list into compact groups
# Each cut halves the list across the wider side of its bounding box, until
# a group holds at most the limit and, where a span is given, its bounding
# box is at most that span wide and high together.
proc ::gacrux_split_loads {loads most {span 0}} {
    set xs [lmap load $loads {lindex $load 1}]
    set ys [lmap load $loads {lindex $load 2}]
    set xspan [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set yspan [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $loads] <= $most && ($span == 0 || $xspan + $yspan <= $span || [llength $loads] == 1)} {
        return [list $loads]
    }
    set axis [expr {$xspan >= $yspan ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat \
        [::gacrux_split_loads [lrange $sorted 0 [expr {$half - 1}]] $most $span] \
        [::gacrux_split_loads [lrange $sorted $half end] $most $span]]
}

# Find the clock gates and their loads
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gates $inst
    }
}

# Split each large gate
# The first group stays on the gate itself. Every other group gets a copy of
# the gate with the same clock, enable and test enable, placed at the group's
# centre, and a gated net of its own.
set copies 0
set largest 0
foreach gate $gates {
    set output [$gate findITerm GCLK]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $iterm $x $y]
    }
    set largest [expr {max($largest, [llength $loads])}]
    if {![llength $loads]} continue
    set groups [::gacrux_split_loads $loads $most $span]
    if {[llength $groups] == 1} continue
    set master [$gate getMaster]
    set index 0
    foreach group $groups {
        set xs [lmap load $group {lindex $load 1}]
        set ys [lmap load $group {lindex $load 2}]
        set cx [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
        set cy [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
        if {$index == 0} {
            $gate setLocation $cx $cy
            incr index
            continue
        }
        set copy [odb::dbInst_create $block $master "[$gate getName]_split$index"]
        foreach pin {CLK ENA SE} {
            [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
        }
        set gated [odb::dbNet_create $block "[$net getName]_split$index"]
        $gated setSigType [$net getSigType]
        [$copy findITerm GCLK] connect $gated
        foreach load $group {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $gated
        }
        $copy setLocation $cx $cy
        $copy setPlacementStatus PLACED
        incr index
        incr copies
    }
}
puts "icg_split: [llength $gates] clock gates, largest [set largest] loads, [set copies] copies for groups of at most $most"

# Power the copies
source $::env(FLOW_SCRIPTS)/supplies.tcl
