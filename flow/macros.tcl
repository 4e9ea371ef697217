# Window-bank macro row

set block [ord::get_db_block]

# Find the bank macros
# Each reference r owns u_wbank/u_bank<r> with u_even and u_odd, whatever
# separator flattening left in the instance name.
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    if {![regexp {u_wbank[./]u_bank([0-3])[./]u_(even|odd)[./]u_ram$} [$inst getName] -> ref side]} {
        error "macros: [$inst getName] is not a window-bank SRAM"
    }
    dict set banks $ref $side $inst
}
if {[dict size $banks] != 4} {
    error "macros: found [dict size $banks] bank pairs, expected 4"
}

# Pack the pairs from the west end of the arm
# Each channel gets the width that the flow sets, and the arm's spare width
# stays open east of the row, under the inner corner. Every wire between
# the west arm and the east arm crosses there, and a row that reached the
# corner left only the 22 um between the macros and the notch (run r8).
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set west [$core xMin]
set south [$core yMin]
set arm_east 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] == [$core yMax]} {
        set arm_east [expr {max($arm_east, [$box xMax])}]
    }
}
set grid [expr {round(0.432 * $dbu)}]
set macro_width [[[dict get $banks 0 even] getMaster] getWidth]
set channel [expr {round($::env(GACRUX_MACRO_CHANNEL) * $dbu / $grid) * $grid}]
set pitch [expr {2 * $macro_width + $channel}]
set row_east [expr {$west + 4 * $pitch}]
if {$row_east > $arm_east} {
    error "macros: the row ends at [expr {$row_east / double($dbu)}] um, beyond the arm"
}
puts "macros: pair pitch [expr {$pitch / double($dbu)}] um, channel [expr {$channel / double($dbu)}] um, [expr {($arm_east - $row_east) / double($dbu)}] um open east of the row"

# Place each pair facing its channel
# The pins lie on the west edge of the macro, so the west one of a pair is
# mirrored (MY) and the east one stays at R0. Both stand flush with the south
# core edge, and the row of pairs starts at the west core edge.
for {set ref 0} {$ref < 4} {incr ref} {
    set x [expr {$west + $ref * $pitch}]
    set even [dict get $banks $ref even]
    set odd [dict get $banks $ref odd]
    place_macro -macro_name [$even getName] -location [list [expr {$x / double($dbu)}] [expr {$south / double($dbu)}]] -orientation MY
    set x [expr {$x + $pitch - $macro_width}]
    place_macro -macro_name [$odd getName] -location [list [expr {$x / double($dbu)}] [expr {$south / double($dbu)}]] -orientation R0
    $even setPlacementStatus FIRM
    $odd setPlacementStatus FIRM
}

# Keep logic off the macro row
# Only M5 to M7 cross the macros, and the channels carry every bank's read and
# write buses north, so the placer keeps cells out of the whole band. The
# blockage is soft, so repair and hold buffers can still be legalized into it.
set macro_height [[[dict get $banks 0 even] getMaster] getHeight]
set band_top [expr {$south + $macro_height + round(2 * $dbu)}]
set band [odb::dbBlockage_create $block $west $south $row_east $band_top]
$band setSoft
puts "macros: soft placement blockage over the macro row to [expr {$band_top / double($dbu)}] um"
