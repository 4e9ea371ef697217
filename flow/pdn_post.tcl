# Grid completion and reserved tracks

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Read the L outline
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
set notch_x $width
set notch_y $height
set corners [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$corners size]} {incr i} {
    set point [$corners get $i]
    set x [$point getX]
    set y [$point getY]
    if {$x > 0 && $x < $width && $y > 0 && $y < $height} {
        set notch_x $x
        set notch_y $y
    }
}

# Drop the notch blockages of the grid step
foreach obstruction [$block getObstructions] {
    if {[$obstruction isSystemReserved]} continue
    set box [$obstruction getBBox]
    if {[$box xMin] == $notch_x && [$box yMin] == $notch_y && [$box xMax] == $width && [$box yMax] == $height} {
        odb::dbObstruction_destroy $obstruction
    }
}

# Join M5 to M6
# Place one VIA56 wherever an M5 strap crosses an M6 strap of the same net.
set via [$tech findVia VIA56]
set joined 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set verticals {}
    set horizontals {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            switch [[$box getTechLayer] getName] {
                M5 { lappend verticals $box }
                M6 { lappend horizontals [list $swire $box] }
            }
        }
    }
    foreach vertical $verticals {
        foreach pair $horizontals {
            lassign $pair swire horizontal
            if {[$vertical xMin] >= [$horizontal xMin] && [$vertical xMax] <= [$horizontal xMax] &&
                [$horizontal yMin] >= [$vertical yMin] && [$horizontal yMax] <= [$vertical yMax]} {
                set x [expr {([$vertical xMin] + [$vertical xMax]) / 2}]
                set y [expr {([$horizontal yMin] + [$horizontal yMax]) / 2}]
                odb::dbSBox_create $swire $via $x $y STRIPE
                incr joined
            }
        }
    }
}
puts "pdn_post: $joined M5 to M6 vias"

# Block every fourth track
# Tracks 0 mod 4 (0.016 um plus 0.256 um steps) stay free over the whole
# outline for the chip's own routes. Each blockage is one wire wide on the
# track, so neighbouring tracks keep their use.
set half [expr {round(0.016 * $dbu)}]
set first [expr {round(0.016 * $dbu)}]
set step [expr {round(0.256 * $dbu)}]
set count 0
for {set y $first} {$y + $half <= $height} {incr y $step} {
    set east [expr {$y + $half <= $notch_y ? $width : $notch_x}]
    odb::dbObstruction_create $block [$tech findLayer M6] 0 [expr {$y - $half}] $east [expr {$y + $half}]
    incr count
}
for {set x $first} {$x + $half <= $width} {incr x $step} {
    set north [expr {$x + $half <= $notch_x ? $height : $notch_y}]
    odb::dbObstruction_create $block [$tech findLayer M7] [expr {$x - $half}] 0 [expr {$x + $half}] $north
    incr count
}
puts "pdn_post: $count routing blockages on M6 and M7"
