# Pin access of release 1.0's detailed route for the ECO's routes
#
# The detailed router works out access points for each class of cells
# (master, orientation, origin against the preferred tracks) and keeps them
# in the database. Worked out again on a routed database, a class can lose
# the points where release 1.0's wires meet its pins, and a worker whose
# box holds such a wire's end but none of the new points stops the route
# with DRT-1231 (a flop's scan input and scan enable in runs r18 and r19).
# So the ECO's routes run with -no_pin_access on the stored points:
#
#  * a cell whose master the flow's last repair swapped after the route
#    (a threshold-voltage twin of the same footprint) gets its routed master
#    back while the router runs;
#  * a new cell, or one that a repair resized, joins the class of its
#    master, orientation and origin, takes that class's index and its
#    preferred points from a routed cell of the class, or, where release 1.0
#    has no such class, is given for the route the threshold-voltage twin
#    that has one.
#
# The hold stage routes on the same points when the route stage did
# (5_2_eco_route.mode reads "changed").
#
# eco_access_map reads the map of access_map.tcl, eco_access_prepare sets
# the cells up and returns the masters to give back, and eco_access_restore
# gives them back. A cell that fits no class stops the stage.

proc eco_access_key {inst master} {
    lassign [$inst getOrigin] x y
    return [list $master [$inst getOrient] [expr {$x % $::env(GACRUX_ACCESS_XMOD)}] \
        [expr {$y % $::env(GACRUX_ACCESS_YMOD)}]]
}

proc eco_access_map {path} {
    set ::eco_access_classes [dict create]
    set ::eco_access_cells [dict create]
    set handle [open $path]
    while {[gets $handle line] >= 0} {
        set fields [split $line " "]
        switch -- [lindex $fields 0] {
            class {
                dict set ::eco_access_classes [lrange $fields 1 4] [lindex $fields 5]
            }
            cell {
                dict set ::eco_access_cells [lindex $fields 1] [lindex $fields 2]
            }
            default {
                error "eco_access: unread line in $path: $line"
            }
        }
    }
    close $handle
    if {[dict size $::eco_access_classes] == 0 || [dict size $::eco_access_cells] == 0} {
        error "eco_access: $path holds no classes or no cells"
    }
}

# The threshold-voltage twins of a master (same cell, other flavour)
proc eco_access_twins {name} {
    set twins {}
    if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem flavour]} {
        foreach other {R L SL} {
            if {$other ne $flavour} {
                lappend twins $stem$other
            }
        }
    }
    return $twins
}

proc eco_access_prepare {block} {
    set db [ord::get_db]
    set restore [dict create]
    set routed_cells 0
    set swapped 0
    # Routed cells: their routed master back where the flow swapped it for
    # a twin, and one cell a class to copy preferred points from. A routed
    # cell that now has a master of another footprint (a repair resized
    # it) joins a class as a new cell does.
    set model [dict create]
    set pending {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set current [[$inst getMaster] getName]
        if {![dict exists $::eco_access_cells $name]} {
            if {![regexp {^(FILLER|DECAP)} $current]} {
                lappend pending $inst
            }
            continue
        }
        set routed [dict get $::eco_access_cells $name]
        if {$current ne $routed} {
            if {$routed ni [eco_access_twins $current]} {
                lappend pending $inst
                continue
            }
            dict set restore $name $current
            $inst swapMaster [$db findMaster $routed]
            incr swapped
        }
        incr routed_cells
        set key [eco_access_key $inst $routed]
        if {[dict exists $::eco_access_classes $key]} {
            if {[$inst getPinAccessIdx] != [dict get $::eco_access_classes $key]} {
                error "eco_access: routed cell $name carries index [$inst getPinAccessIdx], its class [dict get $::eco_access_classes $key]"
            }
            if {![dict exists $model $key]} {
                dict set model $key $inst
            }
        }
    }
    # New and resized cells
    set joined 0
    set twinned 0
    set unfit {}
    foreach inst $pending {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        set key [eco_access_key $inst $master]
        if {![dict exists $model $key]} {
            foreach twin [eco_access_twins $master] {
                set twin_key [eco_access_key $inst $twin]
                if {[dict exists $model $twin_key]} {
                    dict set restore $name $master
                    $inst swapMaster [$db findMaster $twin]
                    set key $twin_key
                    incr twinned
                    break
                }
            }
        }
        if {![dict exists $model $key]} {
            lappend unfit "$name ($master)"
            continue
        }
        set source [dict get $model $key]
        $inst setPinAccessIdx [dict get $::eco_access_classes $key]
        foreach iterm [$inst getITerms] {
            set other [$source findITerm [[$iterm getMTerm] getName]]
            foreach point [$other getPrefAccessPoints] {
                $iterm setAccessPoint [$point getMPin] $point
            }
        }
        incr joined
    }
    puts "eco_access: $routed_cells routed cells, $swapped given their routed masters; [llength $pending] new or resized cells, $joined joined a routed class, $twinned of them through a twin"
    if {[llength $unfit] > 0} {
        error "eco_access: [llength $unfit] cells fit no routed class: [lrange $unfit 0 9]"
    }
    return $restore
}

proc eco_access_restore {block restore} {
    set db [ord::get_db]
    dict for {name master} $restore {
        [$block findInst $name] swapMaster [$db findMaster $master]
    }
    puts "eco_access: [dict size $restore] cells given back their masters"
}
