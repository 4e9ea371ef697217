# L-shaped outline from the synthesized area

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum standard cells and macros
# Each plain flop is counted at the area of the scan flop that replaces it
# after the floorplan, so the starting utilization already holds scan.
set cell_area 0.0
set macro_area 0.0
set scan_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^DFFHQNx[0-9]_ASAP7_75t_(\w+)$} [$master getName] -> vt]} {
        set scan [[ord::get_db] findMaster SDFHx1_ASAP7_75t_$vt]
        set area [expr {double([$scan getWidth]) * [$scan getHeight] / $dbu / $dbu}]
        incr scan_flops
    }
    set cell_area [expr {$cell_area + $area}]
}
puts "outline: cells $cell_area um2 ($scan_flops scan flops), macros $macro_area um2"

# Take the frozen die width
# The outline was fixed at 47% starting utilization of the frozen RTL (run
# r11), so a later synthesis changes the utilization and not the outline.
set margin $::env(GACRUX_CORE_MARGIN)
set width $::env(GACRUX_DIE_WIDTH)

# Check that the macro row fits
# The eight macros stand in the south strip of the west arm with one channel a
# pair, so the west arm's core must be at least that wide.
set macro_master [[ord::get_db] findMaster fakeram_256x128]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set row_width [expr {8 * $macro_width + 4 * $::env(GACRUX_MACRO_CHANNEL)}]
if {0.6 * $width - 2 * $margin < $row_width} {
    error "outline: the west arm of a $width um die cannot hold the macro row of $row_width um"
}

# Snap to the grids
# Vertical edges sit on 0.432 um, a multiple of the site and the M5 pitch, and
# horizontal edges on 0.54 um, two rows, so rails alternate alike in both arms.
proc snap {value step} {
    return [expr {round(ceil($value / $step - 1e-6)) * $step}]
}
set width [snap $width 0.432]
set height [snap [expr {$width / 2}] 0.54]
set notch_x [snap [expr {0.6 * $width}] 0.432]
set notch_y [snap [expr {0.55 * $height}] 0.54]

# Set the die and core polygons
set die [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
set low $margin
set core [list $low $low \
    [expr {$width - $margin}] $low \
    [expr {$width - $margin}] [expr {$notch_y - $margin}] \
    [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] \
    [expr {$notch_x - $margin}] [expr {$height - $margin}] \
    $low [expr {$height - $margin}]]
set core_area [expr {($width - 2 * $margin) * ($notch_y - 2 * $margin) + ($notch_x - 2 * $margin) * ($height - $notch_y)}]
puts [format "outline: die %.3f x %.3f um, notch %.3f x %.3f um" $width $height [expr {$width - $notch_x}] [expr {$height - $notch_y}]]
puts [format "outline: core %.1f um2, starting utilization %.1f%%" $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
set ::env(DIE_AREA) [join $die " "]
set ::env(CORE_AREA) [join $core " "]
