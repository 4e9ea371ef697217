# Product rule check

set violations [dict create "clock layers" 0 padding 0 "reserved tracks" 0]
proc violation {rule message} {
    upvar #0 violations violations
    dict incr violations $rule
    puts "check_rules: $rule: $message"
}

proc um {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

# Load the design
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(GACRUX_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
puts "check_rules: [$block getName] from $::env(GACRUX_ODB)"
set ::clock_tree_built 1
read_sdc $::env(GACRUX_SDC)

# Collect the clock nets
# The nets come from the timer's clock network of each clock in the
# constraints, because the CLOCK signal type is only set by the global router.
set clock_nets [dict create]
foreach clock [all_clocks] {
    set nets [sta::find_clk_nets $clock]
    puts "check_rules: clock [get_name $clock] has [llength $nets] nets"
    foreach net $nets {
        dict set clock_nets [$net getName] $net
    }
}
set typed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![dict exists $clock_nets [$net getName]]} {
        incr typed
    }
}
puts "check_rules: $typed nets of signal type CLOCK lie outside the timer's clock network and are not checked"

# Find the nets above the last buffer level
# The last buffer level is the gates and buffers that drive register, latch
# and SRAM clock pins (the Liberty's register clock, which also marks the
# SRAM clk pin). A clock gate's clock pin is not a register clock in the
# Liberty, so the nets that feed the gates lie above that level.
set clocked [dict create]
proc is_clocked {iterm} {
    upvar #0 clocked clocked
    set master [[$iterm getInst] getMaster]
    set key "[$master getName]/[[$iterm getMTerm] getName]"
    if {![dict exists $clocked $key]} {
        set port [get_lib_pins -quiet "*/$key"]
        if {![llength $port]} {
            error "no Liberty pin for $key"
        }
        dict set clocked $key [get_property [lindex $port 0] is_register_clock]
    }
    return [dict get $clocked $key]
}
set upper {}
dict for {name net} $clock_nets {
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT" && [is_clocked $iterm]} {
            set leaf 1
            break
        }
    }
    if {!$leaf} {
        lappend upper $net
    }
}
puts "check_rules: [llength $upper] of [dict size $clock_nets] clock nets are above the last buffer level"
if {![llength $upper]} {
    violation "clock layers" "no clock net above the last buffer level, so the clock tree is missing"
}

# Shapes of a routed wire
# Each shape is {kind layer xmin ymin xmax ymax}, with the centre line of a
# segment after it. Only shapes on the given layers are returned.
set wire_opcodes {}
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
    dict set wire_opcodes [set ::odb::dbWireDecoder_$name] $name
}
proc wire_shapes {wire layers} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set shapes {}
    set raw 0
    while {[set opcode [dict get $::wire_opcodes [$decoder next]]] ne "END_DECODE"} {
        switch $opcode {
            PATH - JUNCTION - SHORT - VWIRE {
                set layer [$decoder getLayer]
                set half [expr {[$layer getWidth] / 2}]
                set rule NULL
                set point {}
            }
            RULE {
                set rule [[$decoder getRule] getNonDefaultRule]
                set half [expr {[[$decoder getRule] getWidth] / 2}]
            }
            POINT - POINT_EXT {
                if {$opcode eq "POINT"} {
                    lassign [$decoder getPoint] x y
                    set extension $half
                } else {
                    lassign [$decoder getPoint_ext] x y extension
                }
                if {[llength $point] && ($x != [lindex $point 0] || $y != [lindex $point 1])} {
                    lassign $point x0 y0 extension0
                    set name [$layer getName]
                    if {$name in $layers} {
                        if {$x == $x0} {
                            set box [list [expr {$x - $half}] [expr {$y0 < $y ? $y0 - $extension0 : $y - $extension}] \
                                [expr {$x + $half}] [expr {$y0 < $y ? $y + $extension : $y0 + $extension0}]]
                        } else {
                            set box [list [expr {$x0 < $x ? $x0 - $extension0 : $x - $extension}] [expr {$y - $half}] \
                                [expr {$x0 < $x ? $x + $extension : $x0 + $extension0}] [expr {$y + $half}]]
                        }
                        lappend shapes [list segment $name {*}$box $x0 $y0 $x $y]
                    }
                }
                set point [list $x $y $extension]
            }
            VIA - TECH_VIA {
                set via [expr {$opcode eq "VIA" ? [$decoder getVia] : [$decoder getTechVia]}]
                lassign $point x y
                foreach box [$via getBoxes] {
                    set name [[$box getTechLayer] getName]
                    if {$name in $layers} {
                        lappend shapes [list via $name [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                    }
                }
                set layer [$decoder getLayer]
                set half [expr {[$layer getWidth] / 2}]
                if {$rule ne "NULL" && [set layer_rule [$rule getLayerRule $layer]] ne "NULL"} {
                    set half [expr {[$layer_rule getWidth] / 2}]
                }
                set point [list $x $y $half]
            }
            RECT {
                # The decoder's getRect cannot be called from Tcl, so the
                # patch offsets are read from the wire's own data. A patch is
                # opcode 14 followed by three operands.
                while {([$wire getOpcode $raw] & 31) != 14} {
                    incr raw
                }
                lassign $point x y
                set name [$layer getName]
                if {$name in $layers} {
                    lappend shapes [list patch $name [expr {$x + [$wire getData $raw]}] \
                        [expr {$y + [$wire getData [expr {$raw + 1}]]}] [expr {$x + [$wire getData [expr {$raw + 2}]]}] \
                        [expr {$y + [$wire getData [expr {$raw + 3}]]}]]
                }
                incr raw 4
            }
        }
    }
    $decoder -delete
    return $shapes
}

# Check the clock layers
# Vias and the patches on their landings are never counted. A segment below
# M6 is taken as a pin-access jog, and not counted, when both its ends lie
# within two M6 pitches (0.128 um) of one pin of the net, because the router
# needs such jogs to climb from a pin to the M6 and M7 track grids. Every
# other segment outside M6 and M7 is a violation.
set reach [expr {2 * [[$tech findLayer M6] getPitch]}]
set outside {}
set below {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getName] in {M6 M7}} continue
    lappend outside [$layer getName]
    if {[$layer getRoutingLevel] < [[$tech findLayer M6] getRoutingLevel]} {
        lappend below [$layer getName]
    }
}
foreach net $upper {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        violation "clock layers" "net [$net getName] is not routed"
        continue
    }
    set windows {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend windows [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                lappend windows [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
            }
        }
    }
    foreach shape [wire_shapes $wire $outside] {
        lassign $shape kind layer xmin ymin xmax ymax x1 y1 x2 y2
        if {$kind ne "segment"} continue
        set jog 0
        foreach window [expr {$layer in $below ? $windows : {}}] {
            lassign $window left bottom right top
            if {min($x1, $x2) >= $left && max($x1, $x2) <= $right && min($y1, $y2) >= $bottom && max($y1, $y2) <= $top} {
                set jog 1
                break
            }
        }
        if {!$jog} {
            violation "clock layers" "net [$net getName] has [um [expr {abs($x2 - $x1) + abs($y2 - $y1)}]] um on $layer\
                from ([um $x1], [um $y1]) to ([um $x2], [um $y2])"
        }
    }
}

# Find crowded masters
# The list is derived from the loaded LEFs exactly as the placement padding
# step derives it.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set crowded {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {![$master isCore]} continue
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals > [$master getWidth] / double($site_width)} {
            lappend crowded [$master getName]
        }
    }
}
puts [string trim "check_rules: [llength $crowded] masters with more than one signal pin per site $crowded"]

# Check the padding
# Every site of a row that holds a cell with a signal pin is marked. Fill,
# decap and tap cells have none, so they may stand beside a crowded cell.
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict set rows [$box yMin] [list [$box xMin] [expr {[$box yMax] - [$box yMin]}]]
}
proc sites {inst} {
    upvar #0 rows rows site_width site_width
    set box [$inst getBBox]
    set found {}
    for {set y [$box yMin]} {$y < [$box yMax] && [dict exists $rows $y]} {incr y $height} {
        lassign [dict get $rows $y] origin height
        set first [expr {([$box xMin] - $origin) / $site_width}]
        set last [expr {([$box xMax] - $origin + $site_width - 1) / $site_width - 1}]
        lappend found [list $y $first $last]
    }
    return $found
}
set checked 0
if {[llength $crowded]} {
    set occupied [dict create]
    foreach inst [$block getInsts] {
        if {![$inst isPlaced] || [$inst isBlock]} continue
        set signal 0
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                set signal 1
                break
            }
        }
        if {!$signal} continue
        foreach span [sites $inst] {
            lassign $span y first last
            for {set site $first} {$site <= $last} {incr site} {
                dict set occupied "$y,$site" $inst
            }
        }
    }
    foreach inst [$block getInsts] {
        if {![$inst isPlaced] || [[$inst getMaster] getName] ni $crowded} continue
        incr checked
        foreach span [sites $inst] {
            lassign $span y first last
            foreach site [list [expr {$first - 1}] [expr {$last + 1}]] side {west east} {
                if {[dict exists $occupied "$y,$site"]} {
                    set neighbour [dict get $occupied "$y,$site"]
                    violation padding "[$inst getName] ([[$inst getMaster] getName]) has\
                        [$neighbour getName] ([[$neighbour getMaster] getName]) on its $side site at y [um $y]"
                }
            }
        }
    }
}
puts "check_rules: $checked crowded cells placed"

# Rectangles of the die outline
set corners {}
set points [[$block getDieAreaPolygon] getPoints]
for {set i 0} {$i < [$points size]} {incr i} {
    lappend corners [list [[$points get $i] getX] [[$points get $i] getY]]
}
set outline {}
set levels [lsort -integer -unique [lmap corner $corners {lindex $corner 1}]]
foreach bottom [lrange $levels 0 end-1] top [lrange $levels 1 end] {
    set middle [expr {($bottom + $top) / 2.0}]
    set crossings {}
    foreach a $corners b [concat [lrange $corners 1 end] [lrange $corners 0 0]] {
        lassign $a xa ya
        lassign $b xb yb
        if {$xa == $xb && $middle > min($ya, $yb) && $middle < max($ya, $yb)} {
            lappend crossings $xa
        }
    }
    foreach {left right} [lsort -integer $crossings] {
        lappend outline [list $left $bottom $right $top]
    }
}
puts "check_rules: die outline of [llength $outline] rectangles"

# Find the reserved tracks
# Every fourth M6 and M7 track from index 0 of the database's track grid is
# reserved, which must be the pattern of the routing blockages (0.016 um plus
# 0.256 um steps).
set reserved [dict create]
foreach name {M6 M7} {
    set layer [$tech findLayer $name]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        violation "reserved tracks" "$name has no track grid"
        continue
    }
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set tracks [lmap {track skip1 skip2 skip3} [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}] {set track}]
    set origin [lindex $tracks 0]
    set step [expr {[lindex $tracks 1] - $origin}]
    puts "check_rules: $name reserves [llength $tracks] [string tolower [$layer getDirection]] tracks from [um $origin] um in [um $step] um steps"
    set regular 1
    for {set i 0} {$i < [llength $tracks]} {incr i} {
        if {[lindex $tracks $i] != $origin + $i * $step} {
            set regular 0
        }
    }
    if {!$regular || $origin != round(0.016 * $dbu) || $step != round(0.256 * $dbu)} {
        violation "reserved tracks" "$name tracks do not give the blocked pattern of 0.016 um plus 0.256 um steps"
    }
    dict set reserved $name [list $horizontal $origin $step [llength $tracks] [expr {[$layer getMinWidth] / 2}]]
}

# Reserved tracks that a shape covers inside the outline
proc covered {name xmin ymin xmax ymax} {
    upvar #0 reserved reserved outline outline
    lassign [dict get $reserved $name] horizontal origin step count half
    if {$horizontal} {
        lassign [list $ymin $ymax $xmin $xmax] low high start end
    } else {
        lassign [list $xmin $xmax $ymin $ymax] low high start end
    }
    set first [expr {max(0, int(floor(double($low - $half - $origin) / $step)) + 1)}]
    set last [expr {min($count - 1, int(ceil(double($high + $half - $origin) / $step)) - 1)}]
    set hits {}
    for {set index $first} {$index <= $last} {incr index} {
        set centre [expr {$origin + $index * $step}]
        set near [expr {max($low, $centre - $half)}]
        set far [expr {min($high, $centre + $half)}]
        foreach box $outline {
            lassign $box left bottom right top
            if {$horizontal} {
                set inside [expr {$left < $end && $right > $start && $bottom < $far && $top > $near}]
            } else {
                set inside [expr {$bottom < $end && $top > $start && $left < $far && $right > $near}]
            }
            if {$inside} {
                lappend hits [um $centre]
                break
            }
        }
    }
    return $hits
}

# Check the reserved tracks
set layers [dict keys $reserved]
set decoded 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                lassign [$box getViaXY] x y
                foreach part [$via getBoxes] {
                    set name [[$part getTechLayer] getName]
                    if {$name ni $layers} continue
                    set hits [covered $name [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
                        [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
                    if {[llength $hits]} {
                        violation "reserved tracks" "$name via [$via getName] of [$net getName] at ([um $x], [um $y])\
                            covers the track at $hits um"
                    }
                }
            } else {
                set name [[$box getTechLayer] getName]
                if {$name ni $layers} continue
                set hits [covered $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                if {[llength $hits]} {
                    violation "reserved tracks" "$name special wire of [$net getName] from ([um [$box xMin]], [um [$box yMin]])\
                        to ([um [$box xMax]], [um [$box yMax]]) covers the track at $hits um"
                }
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr decoded
    foreach shape [wire_shapes $wire $layers] {
        lassign $shape kind name xmin ymin xmax ymax
        set hits [covered $name $xmin $ymin $xmax $ymax]
        if {[llength $hits]} {
            violation "reserved tracks" "$name $kind of [$net getName] from ([um $xmin], [um $ymin]) to ([um $xmax], [um $ymax])\
                covers the track at $hits um"
        }
    }
}
puts "check_rules: $decoded routed nets read"

# Report the verdict
set total 0
dict for {rule count} $violations {
    puts "check_rules: $rule $count violations"
    incr total $count
}
if {$total} {
    puts "check_rules: fail ($total violations)"
} else {
    puts "check_rules: pass"
}
