# Instance boxes for the layout picture

read_db $::env(GACRUX_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Write the outline and every instance
# Each line holds a kind, a group (the first level of the instance name) and
# a box in um. The picture script colours cells by group.
set out [open $::env(GACRUX_BOXES) w]
set corners [[$block getDieAreaPolygon] getPoints]
set outline {}
for {set i 0} {$i < [$corners size]} {incr i} {
    set point [$corners get $i]
    lappend outline [expr {[$point getX] / double($dbu)}] [expr {[$point getY] / double($dbu)}]
}
puts $out "die - $outline"
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} continue
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
        set kind tap
    } else {
        set kind cell
    }
    set group [lindex [split [$inst getName] ./] 0]
    if {$group eq [$inst getName]} {
        set group -
    }
    puts $out [format "%s %s %.3f %.3f %.3f %.3f" $kind $group \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $out
puts "layout_dump: wrote $::env(GACRUX_BOXES)"
