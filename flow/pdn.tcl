# Power grid

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set arm_east 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] == [$core yMax]} {
        set arm_east [expr {max($arm_east, [$box xMax] / double($dbu))}]
    }
}

# Offset of a thin strap pair on M6 or M7
# Tracks on both layers are 0.064 um apart from 0.016 um, and every fourth one
# (index 0 mod 4) is reserved for the chip's own routes. The first strap takes
# track 1 and the second track 3 of a group, which leaves track 2 to signals
# and keeps the 0.032 um straps one full spacing from the reserved tracks.
# pdngen measures the offset to the first strap's centre line.
proc strap_offset {origin} {
    set group [expr {ceil(($origin - 0.016) / 0.256) + 1}]
    set centre [expr {0.016 + 0.256 * $group + 0.064}]
    return [format %.3f [expr {$centre - $origin}]]
}

# Keep the grid out of the notch
# pdngen draws straps across the core's bounding box, so the notch is blocked
# on every layer while the grid is built. pdn_post.tcl removes these
# blockages again after pdngen.
set die [$block getDieArea]
set corners [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$corners size]} {incr i} {
    set point [$corners get $i]
    if {[$point getX] > 0 && [$point getX] < [$die xMax] && [$point getY] > 0 && [$point getY] < [$die yMax]} {
        set notch [list [$point getX] [$point getY] [$die xMax] [$die yMax]]
    }
}
set tech [[ord::get_db] getTech]
foreach layer [$tech getLayers] {
    if {[$layer getType] in {ROUTING CUT} && [regexp {^(M|V)[1-9]$} [$layer getName]]} {
        odb::dbObstruction_create $block $layer {*}$notch
    }
}

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.032 -spacing 0.096 -pitch 2.048 -offset [strap_offset $core_y]
add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing 0.096 -pitch 2.048 -offset [strap_offset $core_x]

# Wide straps on M8 and M9
# Each SRAM draws 5 mW over 1,400 um2, several times the density of logic, so
# M8 runs at half its pitch over the macro row and M9 at half its pitch over
# the west arm that holds the row.
set macro_height [expr {[[[ord::get_db] findMaster fakeram_256x128] getHeight] / double($dbu)}]
set dense_rows [expr {int(floor(($macro_height + 4.0) / 6.0))}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.4 -pitch 6.0 -offset 1.0 -number_of_straps $dense_rows
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.4 -pitch 12.0 -offset [expr {1.0 + 6.0 * $dense_rows}]
set dense_columns [expr {int(floor(($arm_east - $core_x) / 6.0))}]
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.4 -pitch 6.0 -offset 1.0 -number_of_straps $dense_columns
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.4 -pitch 12.0 -offset [expr {1.0 + 6.0 * $dense_columns}]

# Vias
# pdngen finds no legal via from a 0.12 um M5 strap to a 0.032 um M6 strap,
# because it checks enclosure inside their overlap alone, so pdn_post.tcl puts
# a VIA56 on every such crossing. The cut pitches keep pdngen's via arrays
# inside the V6 and V8 spacing rules.
# The M8_M7 via rule gives M7 no enclosure, and the 0.032 um M7 strap is as
# wide as a V7 cut, so each V7 needs 11 nm of M7 above and below it (rule
# V7.M7.EN.1). pdngen ends each M7 strap at the edge of the last M8 strap it
# meets, and a full 21-cut column in a 1.6 um M8 strap leaves its end cut
# 4 nm from that edge. Twenty cuts, centred, leave 43 nm.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -max_rows 20
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM grid
# M5 straps cross each macro's M4 supply stripes and reach the core grid's M6.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
