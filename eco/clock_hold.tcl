# Hold release 1.0's clock nets above the last buffer level as they are
#
# The flow draws these nets from their plan as special nets before its
# detailed route, so that the router keeps them and looks for no access to
# their pins (flow/clock_route.tcl). On a routed database the plan meets
# other nets' wires and comes out different (run e2: 158 such nets came out
# with other wire text, and holding them took the frozen check's count of
# rerouted nets from 1,063 to 1,012 on run e2c). When the ECO keeps
# release 1.0's wires, these nets keep theirs too: each net's wire is
# detached, its shapes stand as a special wire, its cell pins are
# disconnected while the router runs, and afterwards the special wire goes,
# the pins connect again and the same wire is attached again.
#
# eco_clock_hold returns what eco_clock_release needs. The nets are found
# by the rule of flow/clock_route.tcl: a clock net that reaches no register,
# latch or SRAM clock pin.

proc eco_clock_upper_nets {} {
    set clocked [dict create]
    set nets [dict create]
    foreach clock [all_clocks] {
        foreach net [sta::find_clk_nets $clock] {
            dict set nets [$net getName] $net
        }
    }
    set upper {}
    dict for {name net} $nets {
        set leaf 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} continue
            set master [[$iterm getInst] getMaster]
            set key "[$master getName]/[[$iterm getMTerm] getName]"
            if {![dict exists $clocked $key]} {
                set port [get_lib_pins -quiet "*/$key"]
                if {![llength $port]} {
                    error "eco_clock_hold: no Liberty pin for $key"
                }
                dict set clocked $key [get_property [lindex $port 0] is_register_clock]
            }
            if {[dict get $clocked $key]} {
                set leaf 1
                break
            }
        }
        if {!$leaf} {
            lappend upper $net
        }
    }
    return $upper
}

proc eco_clock_hold {block} {
    set held [dict create]
    set boxes 0
    foreach net [eco_clock_upper_nets] {
        set name [$net getName]
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            error "eco_clock_hold: clock net $name has no wire to hold"
        }
        if {[llength [$net getSWires]] > 0} {
            error "eco_clock_hold: clock net $name already has a special wire"
        }
        set swire [odb::dbSWire_create $net ROUTED]
        set paths [odb::dbWirePathItr]
        $paths begin $wire
        set path [odb::dbWirePath]
        set step [odb::dbWirePathShape]
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $step]} {
                set shape [$step cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set point [$step cget -point]
                    odb::dbSBox_create $swire $via [$point getX] [$point getY] COREWIRE
                } else {
                    odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                        [$shape xMax] [$shape yMax] COREWIRE
                }
                incr boxes
            }
        }
        $wire detach
        set pins [$net getITerms]
        foreach iterm $pins {
            $iterm disconnect
        }
        $net setSpecial
        dict set held $name [list $net $wire $pins]
    }
    puts "eco_clock_hold: [dict size $held] clock nets above the last buffer level held with $boxes shapes"
    return $held
}

proc eco_clock_release {held} {
    dict for {name entry} $held {
        lassign $entry net wire pins
        if {[$net getWire] ne "NULL"} {
            error "eco_clock_hold: $name was routed by the detailed router"
        }
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        foreach iterm $pins {
            if {[$iterm getNet] ne "NULL"} {
                error "eco_clock_hold: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] of $name was connected to [[$iterm getNet] getName] while the router ran"
            }
            $iterm connect $net
        }
        $wire attach $net
    }
    puts "eco_clock_hold: [dict size $held] clock nets given back their wires"
}
