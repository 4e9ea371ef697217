# Pins by interface

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the L outline
# The only die vertex inside the bounding box is the notch's inner corner.
set points {}
set corners [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$corners size]} {incr i} {
    set point [$corners get $i]
    lappend points [expr {[$point getX] / double($dbu)}] [expr {[$point getY] / double($dbu)}]
}
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set notch_x $width
set notch_y $height
foreach {x y} $points {
    if {$x > 0 && $x < $width && $y > 0 && $y < $height} {
        set notch_x $x
        set notch_y $y
    }
}
if {$notch_x == $width} {
    error "pins: the die is not an L"
}
set margin $::env(GACRUX_CORE_MARGIN)
puts "pins: die $width x $height um, inner corner at ($notch_x, $notch_y)"

# Expand a bus into bit names
proc bits {name width} {
    set names {}
    for {set i 0} {$i < $width} {incr i} {
        lappend names "$name\[$i\]"
    }
    return $names
}

# Place pins along one edge
# Pins on a vertical edge (fixed x) use M4 and step along y, pins on a
# horizontal edge (fixed y) use M5 and step along x, each on its track grid.
# A pin is 0.24 um long, and its centre stands 0.12 um inside the die, on the
# side that inward (+1 or -1) gives.
proc place_along {names layer edge inward start pitch} {
    set fixed [expr {$edge + 0.12 * $inward}]
    set position $start
    foreach name $names {
        set track [expr {0.012 + 0.048 * round(($position - 0.012) / 0.048)}]
        if {$layer eq "M4"} {
            place_pin -pin_name $name -layer M4 -location [list $fixed $track] -pin_size {0.24 0.024}
        } else {
            place_pin -pin_name $name -layer M5 -location [list $track $fixed] -pin_size {0.024 0.24}
        }
        set position [expr {$position + $pitch}]
    }
}

# Spread pins over a span
proc pitch_for {count span {most 1.92}} {
    set pitch [expr {0.048 * floor($span / ($count + 1) / 0.048)}]
    return [expr {min($pitch, $most)}]
}

# Input stream on the west edge
# The macro row fills the west edge's lower half, so the stream enters above it,
# beside the unpacker, with rst_n at its north end.
set macro_height [expr {[[[ord::get_db] findMaster fakeram_256x128] getHeight] / double($dbu)}]
set macro_top [expr {$margin + $macro_height + 2.0}]
set names [concat [bits in_data 128] in_valid in_ready rst_n]
set pitch [pitch_for [llength $names] [expr {$height - $margin - $macro_top}]]
place_along $names M4 0 1 [expr {$macro_top + $pitch}] $pitch

# Refill on the south edge of the east arm
# The refill logic and both asynchronous FIFOs sit in the south-east corner,
# with fclk and frst_n among their own pins.
set names [concat [bits rf_data 128] rf_data_valid rf_data_ready fclk frst_n \
    rf_req_valid rf_req_ready [bits rf_req_addr 24]]
set span [expr {$width - $notch_x - $margin}]
set pitch [pitch_for [llength $names] $span]
place_along $names M5 0 1 [expr {$notch_x + $pitch}] $pitch

# Results on the notch's inner edges
# This is the order that the mode-decision block expects: clk and the upper
# result half from south to north on the west inner edge, then the handshake
# and the lower half from west to east on the south inner edge.
set names [concat clk [lrange [bits res_data 64] 32 63]]
set pitch [pitch_for [llength $names] [expr {$height - $notch_y - $margin}]]
place_along $names M4 $notch_x -1 [expr {$notch_y + $pitch}] $pitch
set names [concat res_valid res_ready [lrange [bits res_data 64] 0 31]]
set pitch [pitch_for [llength $names] [expr {$width - $notch_x - $margin}]]
place_along $names M5 $notch_y -1 [expr {$notch_x + $pitch}] $pitch

# Test pins on the north edge of the west arm
# The chains are cut into strips from west to east in chain order, so each
# chain's scan_in and scan_out stand side by side in that order along the
# whole edge, next to their strip where it reaches the edge.
set names [list scan_en test_mode]
for {set chain 0} {$chain < 24} {incr chain} {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set pitch [pitch_for [llength $names] [expr {$notch_x - 2 * $margin}] 100]
place_along $names M5 $height -1 [expr {$margin + $pitch}] $pitch
