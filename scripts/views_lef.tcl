# Abstract with the reserved tracks open

read_db $::env(GACRUX_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set design [$block getName]
set views $::env(GACRUX_VIEWS)
puts "views_lef: $design from $::env(GACRUX_ODB)"

# Read the L outline
# The only die vertex inside the bounding box is the notch's inner corner. The
# L is kept as two rectangles, the south strip over the full width and the
# west arm above it.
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
if {$notch_x == $width} {
    error "views_lef: the die is not an L"
}
set outline [list [list 0 0 $width $notch_y] [list 0 $notch_y $notch_x $height]]

# Write the tool's abstract
# Its pins and size are kept. Its obstructions are replaced, because they
# cover the whole bounding box, notch and reserved tracks included.
set raw [file join $views work ${design}_raw.lef]
write_abstract_lef -bloat_occupied_layers $raw

# Cover a region less its holes with rectangles
# The region is cut into bands at every edge, each band is reduced to spans,
# and a span that repeats in the next band grows the same rectangle.
proc subtract {spans cuts} {
    set result {}
    foreach span $spans {
        lassign $span low high
        foreach cut $cuts {
            lassign $cut start end
            if {$end <= $low || $start >= $high} continue
            if {$start > $low} {
                lappend result [list $low $start]
            }
            set low [expr {max($low, $end)}]
        }
        if {$low < $high} {
            lappend result [list $low $high]
        }
    }
    return $result
}

proc cover {pieces holes} {
    set edges {}
    foreach box [concat $pieces $holes] {
        lappend edges [lindex $box 1] [lindex $box 3]
    }
    set edges [lsort -integer -unique $edges]
    set rects {}
    set growing {}
    foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
        set spans {}
        foreach box $pieces {
            lassign $box x0 y0 x1 y1
            if {$y0 <= $low && $y1 >= $high} {
                lappend spans [list $x0 $x1]
            }
        }
        set cuts {}
        foreach box $holes {
            lassign $box x0 y0 x1 y1
            if {$y0 <= $low && $y1 >= $high} {
                lappend cuts [list $x0 $x1]
            }
        }
        set joined {}
        foreach span [lsort -integer -index 0 $spans] {
            if {[llength $joined] && [lindex $joined end 1] >= [lindex $span 0]} {
                lset joined end 1 [expr {max([lindex $joined end 1], [lindex $span 1])}]
            } else {
                lappend joined $span
            }
        }
        set next {}
        foreach span [subtract $joined [lsort -integer -index 0 $cuts]] {
            dict set next $span [expr {[dict exists $growing $span] ? [dict get $growing $span] : $low}]
        }
        dict for {span start} $growing {
            if {![dict exists $next $span]} {
                lappend rects [list [lindex $span 0] $start [lindex $span 1] $low]
            }
        }
        set growing $next
    }
    dict for {span start} $growing {
        lappend rects [list [lindex $span 0] $start [lindex $span 1] [lindex $edges end]]
    }
    return $rects
}

# Collect the pins by layer
# Each pin is cleared by the layer's minimum spacing, so that a route of the
# parent can land on it without a spacing error against the obstruction.
set pin_holes {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            set clear [$layer getSpacing]
            dict lappend pin_holes [$layer getName] [list \
                [expr {[$box xMin] - $clear}] [expr {[$box yMin] - $clear}] \
                [expr {[$box xMax] + $clear}] [expr {[$box yMax] + $clear}]]
        }
    }
}

# Find the reserved tracks
# Every fourth track from the first of the preferred-direction grid is
# reserved. A reserved track stays open by the pitch less half the width each
# side of its centre line, up to the wire edges of its neighbours, so that a
# minimum-width route of the parent on it keeps minimum spacing to the
# obstructions. Each track must carry a routing blockage in the database, or
# the block could have routed on it.
set blockages {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set name [[$box getTechLayer] getName]
    if {$name ni {M6 M7}} continue
    if {$name eq "M6"} {
        dict set blockages $name [expr {([$box yMin] + [$box yMax]) / 2}] 1
    } else {
        dict set blockages $name [expr {([$box xMin] + [$box xMax]) / 2}] 1
    }
}
set track_holes {}
foreach name {M6 M7} {
    set layer [$tech findLayer $name]
    set grid [$block findTrackGrid $layer]
    set half [expr {[$layer getPitch] - [$layer getWidth] / 2}]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        lassign [$grid getGridPatternY 0] first count step
    } else {
        lassign [$grid getGridPatternX 0] first count step
    }
    set reserved 0
    set missing {}
    for {set index 0} {$index < $count} {incr index 4} {
        set centre [expr {$first + $index * $step}]
        if {![dict exists $blockages $name $centre]} {
            lappend missing [format %.3f [expr {$centre / double($dbu)}]]
        }
        if {[$layer getDirection] eq "HORIZONTAL"} {
            dict lappend track_holes $name [list 0 [expr {$centre - $half}] $width [expr {$centre + $half}]]
        } else {
            dict lappend track_holes $name [list [expr {$centre - $half}] 0 [expr {$centre + $half}] $height]
        }
        incr reserved
    }
    puts [format "views_lef: %s %d reserved tracks from %.3f um every %.3f um, open %.3f um each side" \
        $name $reserved [expr {$first / double($dbu)}] [expr {4 * $step / double($dbu)}] [expr {$half / double($dbu)}]]
    if {[llength $missing]} {
        puts "views_lef: FAIL $name [llength $missing] reserved tracks without a blockage, first at [lrange $missing 0 4] um"
        exit 1
    }
}

# Obstruct M1 to M7 over the L
# cover bands in y, so a vertical layer is turned by swapping x and y and its
# rectangles are turned back.
proc swap {boxes} {
    set result {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        lappend result [list $y0 $x0 $y1 $x1]
    }
    return $result
}
set obstructions {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > 7} continue
    set name [$layer getName]
    set holes {}
    if {[dict exists $pin_holes $name]} {
        lappend holes {*}[dict get $pin_holes $name]
    }
    if {[dict exists $track_holes $name]} {
        lappend holes {*}[dict get $track_holes $name]
    }
    if {[$layer getDirection] eq "VERTICAL"} {
        set rects [swap [cover [swap $outline] [swap $holes]]]
    } else {
        set rects [cover $outline $holes]
    }
    dict set obstructions $name $rects
    puts "views_lef: $name [llength $rects] obstruction rectangles, [llength $holes] holes"
}

# Obstruct the grid on M8 and M9
# Above M7 only the supply straps are the block's. Straps that are already
# supply pins are left to their pins.
set pin_boxes {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict set pin_boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set name [[$box getTechLayer] getName]
            if {$name ni {M8 M9}} continue
            set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[dict exists $pin_boxes [list $name {*}$rect]]} continue
            dict lappend obstructions $name $rect
        }
    }
}
foreach name {M8 M9} {
    set rects [expr {[dict exists $obstructions $name] ? [dict get $obstructions $name] : {}}]
    puts "views_lef: $name [llength $rects] strap obstructions"
}

# Replace the obstructions of the tool's abstract
set digits [expr {int(round(log10($dbu)))}]
set text "  OBS\n"
dict for {name rects} $obstructions {
    append text "    LAYER $name ;\n"
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        append text [format "      RECT %.*f %.*f %.*f %.*f ;\n" $digits [expr {$x0 / double($dbu)}] \
            $digits [expr {$y0 / double($dbu)}] $digits [expr {$x1 / double($dbu)}] $digits [expr {$y1 / double($dbu)}]]
    }
}
append text "  END\nEND $design\n"
set channel [open $raw]
set abstract [read $channel]
close $channel
set start [string first "\n  OBS\n" $abstract]
set finish [string first "\nEND $design\n" $abstract]
if {$start < 0 || $finish < $start || [string first "\n  OBS\n" $abstract [expr {$start + 1}]] >= 0} {
    puts "views_lef: FAIL no single obstruction section in [file tail $raw]"
    exit 1
}
set lef $views/$design.lef
set channel [open $lef w]
puts -nonewline $channel [string range $abstract 0 $start]
puts -nonewline $channel $text
puts -nonewline $channel [string range $abstract [expr {$finish + [string length "\nEND $design\n"]}] end]
close $channel
puts "views_lef: wrote [file tail $lef]"
