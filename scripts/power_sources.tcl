# Bump feed points for the IR check

proc fail {message} {
    puts "power_sources: fail $message"
    exit 1
}

# Read the floorplan database
set odb_file $::env(GACRUX_ODB)
set sources_file $::env(GACRUX_SOURCES)
set db [odb::dbDatabase_create]
odb::read_db $db $odb_file
set block [[$db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
puts "power_sources: reading $odb_file"

# Find the supply nets
set power {}
set ground {}
foreach net [$block getNets] {
    switch [$net getSigType] {
        POWER { lappend power [$net getName] }
        GROUND { lappend ground [$net getName] }
    }
}
if {[llength $power] != 1 || [llength $ground] != 1} {
    fail "expected one power and one ground net, found power {$power} and ground {$ground}"
}
set nets [list $power $ground]

# Collect the M9 straps of each net
# A strap may be split into several shapes along its length, so shapes are
# grouped by their x span and each feed point must lie on one of them.
foreach name $nets {
    set straps($name) {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            set x_min [$box xMin]
            set x_max [$box xMax]
            if {[$box yMax] - [$box yMin] <= $x_max - $x_min} {
                fail "$name has an M9 shape that is not a vertical strap at ([expr {$x_min / double($dbu)}], [expr {[$box yMin] / double($dbu)}]) um"
            }
            lappend straps($name) [list $x_min $x_max [$box yMin] [$box yMax]]
        }
    }
    if {[llength $straps($name)] == 0} {
        fail "$name has no M9 straps in $odb_file"
    }
    set straps($name) [lsort -integer -index 0 $straps($name)]
}

# Read the core outline
set core [[$block getCoreAreaPolygon] getPoints]
set outline {}
for {set i 0} {$i < [$core size]} {incr i} {
    lappend outline [list [[$core get $i] getX] [[$core get $i] getY]]
}

# Test a square against a rectilinear outline
# The square is inside when its centre is inside and no edge of the outline
# enters it. Edges on the square's own sides do not count.
proc inside {outline x0 y0 x1 y1} {
    set count [llength $outline]
    set crossings 0
    set centre_x [expr {($x0 + $x1) / 2}]
    set centre_y [expr {($y0 + $y1) / 2}]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $outline $i] ax ay
        lassign [lindex $outline [expr {($i + 1) % $count}]] bx by
        if {$ax == $bx} {
            set low [expr {min($ay, $by)}]
            set high [expr {max($ay, $by)}]
            if {$ax > $centre_x && $centre_y >= $low && $centre_y < $high} {
                incr crossings
            }
            if {$ax > $x0 && $ax < $x1 && max($low, $y0) < min($high, $y1)} {
                return 0
            }
        } else {
            set low [expr {min($ax, $bx)}]
            set high [expr {max($ax, $bx)}]
            if {$ay > $y0 && $ay < $y1 && max($low, $x0) < min($high, $x1)} {
                return 0
            }
        }
    }
    return [expr {$crossings % 2}]
}

# Lay out the pad sites
# Pads sit on a 50 um grid from the die's south-west corner, centres at
# 25 + 50k um, and the pad there is VDD. A pad is kept only when its whole
# square lies inside the core, where the M9 straps are.
set pitch 50.0
set first 25.0
set half_pad 8.0
set offsets {-6.0 -2.0 2.0 6.0}
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set sites 0
set dropped 0
foreach name $nets {
    set pads($name) 0
    set used($name) 0
    set points($name) {}
}
for {set column 0} {$first + $column * $pitch + $half_pad <= $die_width} {incr column} {
    for {set row 0} {$first + $row * $pitch + $half_pad <= $die_height} {incr row} {
        incr sites
        set name [lindex $nets [expr {($column + $row) % 2}]]
        set centre_x [expr {$first + $column * $pitch}]
        set centre_y [expr {$first + $row * $pitch}]
        set x0 [expr {round(($centre_x - $half_pad) * $dbu)}]
        set x1 [expr {round(($centre_x + $half_pad) * $dbu)}]
        set y0 [expr {round(($centre_y - $half_pad) * $dbu)}]
        set y1 [expr {round(($centre_y + $half_pad) * $dbu)}]
        if {![inside $outline $x0 $y0 $x1 $y1]} {
            incr dropped
            continue
        }
        incr pads($name)

        # Place four points on each strap of the pad's net
        set spans {}
        foreach strap $straps($name) {
            lassign $strap x_min x_max
            if {2 * $x0 <= $x_min + $x_max && $x_min + $x_max <= 2 * $x1 && [lsearch -exact $spans "$x_min $x_max"] < 0} {
                lappend spans "$x_min $x_max"
            }
        }
        if {[llength $spans] == 0} {
            fail "$name pad at ($centre_x, $centre_y) um has no M9 strap of $name under it"
        }
        foreach span $spans {
            lassign $span x_min x_max
            set x [format %.3f [expr {($x_min + $x_max) / 2.0 / $dbu}]]
            foreach offset $offsets {
                set y [expr {$centre_y + $offset}]
                set y_dbu [expr {round($y * $dbu)}]
                set covered 0
                foreach strap $straps($name) {
                    lassign $strap a b bottom top
                    if {$a == $x_min && $b == $x_max && $bottom <= $y_dbu && $y_dbu <= $top} {
                        set covered 1
                    }
                }
                if {!$covered} {
                    fail "$name strap at x $x um stops inside the pad at ($centre_x, $centre_y) um"
                }
                lappend points($name) [format {["M9", %s, %.3f]} $x $y]
            }
            incr used($name)
        }
    }
}
puts "power_sources: $sites sites over the [format %.3f $die_width] x [format %.3f $die_height] um die, $dropped outside the core"
foreach name $nets {
    puts "power_sources: $name $pads($name) pads, $used($name) straps, [llength $points($name)] points"
}

# Write the feed points
set stream [open $sources_file w]
puts $stream "# Generated by make power-sources (scripts/power_sources.tcl) from [file tail $odb_file]. Do not edit."
puts $stream ""
puts $stream {[power]}
foreach name $nets {
    puts $stream "sources.$name = \["
    puts $stream "    [join $points($name) ",\n    "],"
    puts $stream "\]"
}
close $stream
puts "power_sources: wrote $sources_file"
