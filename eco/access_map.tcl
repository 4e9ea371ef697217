# Pin access classes of release 1.0's detailed route
#
# Reads the database that the flow's detailed route wrote
# (GACRUX_ROUTED_ODB, 5_2_route.odb) and writes GACRUX_ACCESS_MAP for the
# ECO's routes (eco/access.tcl):
#
#     class MASTER ORIENT XMOD YMOD INDEX   a class of the router's pin access
#     cell NAME MASTER                      every cell and its routed master
#
# The router groups cells whose master, orientation and origin against the
# preferred tracks agree (GACRUX_ACCESS_XMOD, GACRUX_ACCESS_YMOD: the
# first metal's track pitch and the row height), works out the access
# points of each group once, and stores them with the master under the
# group's index. A class whose cells carry two indices means that this
# grouping is not the router's, and the script stops.

read_db $::env(GACRUX_ROUTED_ODB)
set block [ord::get_db_block]
set classes [dict create]
set cells {}
set clashes 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    lappend cells "cell [$inst getName] $master"
    set index [$inst getPinAccessIdx]
    if {$index < 0} continue
    lassign [$inst getOrigin] x y
    set key [list $master [$inst getOrient] [expr {$x % $::env(GACRUX_ACCESS_XMOD)}] \
        [expr {$y % $::env(GACRUX_ACCESS_YMOD)}]]
    if {![dict exists $classes $key]} {
        dict set classes $key $index
    } elseif {[dict get $classes $key] != $index} {
        incr clashes
        puts "access_map: class $key holds indices [dict get $classes $key] and $index"
    }
}
if {$clashes > 0} {
    error "access_map: $clashes cells break the grouping by master, orientation and origin"
}
if {[dict size $classes] == 0} {
    error "access_map: no cell of $::env(GACRUX_ROUTED_ODB) has a pin access index"
}
set handle [open $::env(GACRUX_ACCESS_MAP) w]
dict for {key index} $classes {
    puts $handle "class [join $key " "] $index"
}
puts $handle [join $cells "\n"]
close $handle
puts "access_map: [dict size $classes] classes, [llength $cells] cells"
