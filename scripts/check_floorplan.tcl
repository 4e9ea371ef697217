# Floorplan and scan targets

set failures 0
proc verdict {name problems} {
    upvar failures failures
    if {[llength $problems]} {
        puts "check_floorplan: FAIL $name ([llength $problems]): [lrange $problems 0 9]"
        incr failures
    } else {
        puts "check_floorplan: ok $name"
    }
}

# Area of a polygon in um2
proc polygon_area {polygon dbu} {
    set points [$polygon getPoints]
    set twice 0
    for {set i 0} {$i < [$points size]} {incr i} {
        set a [$points get $i]
        set b [$points get [expr {($i + 1) % [$points size]}]]
        set twice [expr {$twice + double([$a getX]) * [$b getY] - double([$b getX]) * [$a getY]}]
    }
    return [expr {abs($twice) / 2 / $dbu / $dbu}]
}

# Inner corner of the L
proc inner_corner {block} {
    set die [$block getDieArea]
    set points [[$block getDieAreaPolygon] getPoints]
    for {set i 0} {$i < [$points size]} {incr i} {
        set point [$points get $i]
        if {[$point getX] > 0 && [$point getX] < [$die xMax] && [$point getY] > 0 && [$point getY] < [$die yMax]} {
            return [list [$point getX] [$point getY]]
        }
    }
    return {}
}

# Check the flow settings
set problems {}
foreach {name value} {MAX_ROUTING_LAYER M7 MIN_ROUTING_LAYER M2} {
    if {![info exists ::env($name)] || $::env($name) ne $value} {
        lappend problems "$name is [expr {[info exists ::env($name)] ? $::env($name) : {unset}}], not $value"
    }
}
verdict "routing layers" $problems

# Measure the starting utilization
# Cells, taps and macros are summed over the L-shaped core at the floorplan,
# and must lie within a point of the 47% target.
set target 47.0
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(GACRUX_FLOORPLAN_ODB)
set block [[$floorplan_db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_area [polygon_area [$block getCoreAreaPolygon] $dbu]
set utilization [expr {100 * $used / $core_area}]
puts [format "check_floorplan: utilization %.2f%% (%.0f of %.0f um2) at the floorplan" $utilization $used $core_area]
set problems {}
if {abs($utilization - $target) > 1.0} {
    lappend problems [format "%.2f%% against %.0f%%" $utilization $target]
}
verdict "starting utilization" $problems
odb::dbDatabase_destroy $floorplan_db

# Load the placed design
read_db $::env(GACRUX_PLACED_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
lassign [inner_corner $block] notch_x notch_y
puts "check_floorplan: die [expr {[$die xMax] / double($dbu)}] x [expr {[$die yMax] / double($dbu)}] um, inner corner at ([expr {$notch_x / double($dbu)}], [expr {$notch_y / double($dbu)}])"
if {$notch_x eq ""} {
    verdict "L-shaped outline" [list "the die is a rectangle"]
    set notch_x [$die xMax]
    set notch_y [$die yMax]
}

# Check the macro row
# Reference r owns a facing pair: even bank mirrored (MY) on the west, odd
# bank at R0 on the east, a channel of at least 14 um between them, both
# flush with the south core edge, and the pairs in reference order from west.
set channel_minimum [expr {round(14.0 * $dbu)}]
set problems {}
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    if {[regexp {u_wbank[./]u_bank([0-3])[./]u_(even|odd)[./]u_ram$} [$inst getName] -> ref side]} {
        dict set banks $ref $side $inst
    } else {
        lappend problems "[$inst getName] is not a bank SRAM"
    }
}
set previous_east [$core xMin]
for {set ref 0} {$ref < 4} {incr ref} {
    if {![dict exists $banks $ref even] || ![dict exists $banks $ref odd]} {
        lappend problems "reference $ref lacks a bank"
        continue
    }
    set even [dict get $banks $ref even]
    set odd [dict get $banks $ref odd]
    set west [$even getBBox]
    set east [$odd getBBox]
    if {[$even getOrient] ne "MY"} {
        lappend problems "[$even getName] is [$even getOrient], not MY"
    }
    if {[$odd getOrient] ne "R0"} {
        lappend problems "[$odd getName] is [$odd getOrient], not R0"
    }
    set channel [expr {[$east xMin] - [$west xMax]}]
    if {$channel < $channel_minimum} {
        lappend problems "reference $ref channel [expr {$channel / double($dbu)}] um"
    }
    foreach inst [list $even $odd] {
        if {[[$inst getBBox] yMin] != [$core yMin]} {
            lappend problems "[$inst getName] is not flush with the south core edge"
        }
        if {[[$inst getBBox] xMax] > $notch_x} {
            lappend problems "[$inst getName] lies under the notch"
        }
    }
    if {[$west xMin] < $previous_east} {
        lappend problems "reference $ref is out of order or overlaps its neighbour"
    }
    set previous_east [$east xMax]
    puts [format "check_floorplan: reference %d pair at x %.3f to %.3f um, channel %.3f um" $ref \
        [expr {[$west xMin] / double($dbu)}] [expr {[$east xMax] / double($dbu)}] [expr {$channel / double($dbu)}]]
}
verdict "macro row" $problems

# Check the keep-outs
# No row may come within the halo of a macro, so no cell can crowd its pins.
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set problems {}
foreach ref [dict keys $banks] {
    foreach inst [dict values [dict get $banks $ref]] {
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $halo_x}]
        set x1 [expr {[$box xMax] + $halo_x}]
        set y1 [expr {[$box yMax] + $halo_y}]
        foreach row [$block getRows] {
            set r [$row getBBox]
            if {[$r xMin] < $x1 && $x0 < [$r xMax] && [$r yMin] < $y1 && [$box yMin] < [$r yMax]} {
                lappend problems "[$row getName] enters the halo of [$inst getName]"
            }
        }
    }
}
verdict "macro keep-outs" $problems

# Check pin sides
# West edge: in_ and rst_n. South edge: rf_, fclk and frst_n. North edge of
# the west arm: scan_ and test_mode. Notch west edge, south to north: clk and
# res_data[32] to res_data[63]. Notch south edge, west to east: res_valid,
# res_ready and res_data[0] to res_data[31].
proc expected_side {name} {
    if {[regexp {^res_data\[(\d+)\]$} $name -> bit]} {
        return [expr {$bit >= 32 ? "notch_west" : "notch_south"}]
    }
    switch -regexp -- $name {
        {^clk$} { return notch_west }
        {^res_} { return notch_south }
        {^(in_|rst_n$)} { return west }
        {^(rf_|fclk$|frst_n$)} { return south }
        {^(scan_|test_mode$)} { return north }
    }
    return unknown
}
set problems {}
set notch_west_order {}
set notch_south_order {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set side unknown
    if {[$box xMin] == 0} {
        set side west
    } elseif {[$box yMin] == 0} {
        set side south
    } elseif {[$box yMax] == [$die yMax] && $x < $notch_x} {
        set side north
    } elseif {$y > $notch_y && ([$box xMin] == $notch_x || [$box xMax] == $notch_x)} {
        set side notch_west
        lappend notch_west_order [list $y $name]
    } elseif {$x > $notch_x && ([$box yMin] == $notch_y || [$box yMax] == $notch_y)} {
        set side notch_south
        lappend notch_south_order [list $x $name]
    }
    if {$side ne [expected_side $name]} {
        lappend problems "$name on $side, expected [expected_side $name]"
    }
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            if {[[$shape getTechLayer] getRoutingLevel] > 7} {
                lappend problems "$name on [[$shape getTechLayer] getName]"
            }
        }
    }
}
set wanted [list clk]
for {set bit 32} {$bit < 64} {incr bit} {
    lappend wanted "res_data\[$bit\]"
}
if {[lmap entry [lsort -integer -index 0 $notch_west_order] {lindex $entry 1}] ne $wanted} {
    lappend problems "notch west edge out of order"
}
set wanted [list res_valid res_ready]
for {set bit 0} {$bit < 32} {incr bit} {
    lappend wanted "res_data\[$bit\]"
}
if {[lmap entry [lsort -integer -index 0 $notch_south_order] {lindex $entry 1}] ne $wanted} {
    lappend problems "notch south edge out of order"
}
verdict "pin sides and order" $problems

# Check the scan swap
# Every flop must be a scan flop except the DFFASRHQNx1 pairs of the reset
# synchronizers (instances u_rst_*), which stay off the chains.
set problems {}
set scan 0
set resets 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr scan
    } elseif {[string match DFFASRHQN* $master]} {
        incr resets
        if {![regexp {^u_rst_\w+\.u_(first|second)$} [$inst getName]]} {
            lappend problems "[$inst getName] ($master) outside a reset synchronizer"
        }
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
        lappend problems "[$inst getName] ($master)"
    }
}
puts "check_floorplan: $scan scan flops, $resets reset synchronizer flops"
if {$scan == 0} {
    lappend problems "no scan flop"
}
verdict "scan flops swapped" $problems

# Check the reserved tracks
# Every fourth M6 and M7 track carries a routing blockage, and no strap comes
# within half a wire and one spacing (0.048 um) of its centre line.
set problems {}
set blocked 0
foreach obstruction [$block getObstructions] {
    if {[$obstruction isSystemReserved]} continue
    set layer [[[$obstruction getBBox] getTechLayer] getName]
    if {$layer in {M6 M7}} {
        incr blocked
    }
}
set expected [expr {int(([$die yMax] / double($dbu) - 0.032) / 0.256) + 1 + int(([$die xMax] / double($dbu) - 0.032) / 0.256) + 1}]
if {$blocked != $expected} {
    lappend problems "$blocked blockages on M6 and M7, expected $expected"
}
set offset [expr {round(0.016 * $dbu)}]
set step [expr {round(0.256 * $dbu)}]
set clear [expr {round(0.048 * $dbu)}]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer eq "M6"} {
                set low [$box yMin]
                set high [$box yMax]
            } elseif {$layer eq "M7"} {
                set low [$box xMin]
                set high [$box xMax]
            } else {
                continue
            }
            set first [expr {int(floor(($low - $offset) / double($step)))}]
            for {set n [expr {$first - 1}]} {$n <= $first + 2} {incr n} {
                set track [expr {$offset + $n * $step}]
                if {$track - $clear < $high && $low < $track + $clear} {
                    lappend problems "[$net getName] strap on $layer at [expr {$low / double($dbu)}] um"
                }
            }
        }
    }
}
verdict "reserved M6 and M7 tracks" $problems

# Check the scan chains
# Each scan_in bit must reach its scan_out bit through SI pins only, with
# buffers and inverters allowed between flops, every scan flop on exactly one
# chain of at most 1,000 flops, one clock domain a chain, and every SE pin on
# scan_en.
set problems {}
proc through_buffers {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master]} {
                if {$pin eq "SI"} {
                    lappend found [list flop $inst]
                }
            } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                foreach term [$inst getITerms] {
                    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                        lappend queue [$term getNet]
                    }
                }
            }
        }
    }
    return $found
}
proc driver_port {net} {
    for {set depth 0} {$depth < 4096} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|HB|ICG)} [[$driver getMaster] getName]]} {
            return ""
        }
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set net [[$driver findITerm $input] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}
set on_chain [dict create]
set chains 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
    set net [$bterm getNet]
    set length 0
    set domains {}
    set end ""
    while {$net ne "NULL" && $length <= 20000} {
        set next [through_buffers $net]
        if {[llength $next] != 1} {
            lappend problems "chain $index splits or stops after $length flops ([llength $next] successors)"
            break
        }
        lassign [lindex $next 0] kind item
        if {$kind eq "port"} {
            set end $item
            break
        }
        set name [$item getName]
        if {[dict exists $on_chain $name]} {
            lappend problems "$name on chains [dict get $on_chain $name] and $index"
            break
        }
        dict set on_chain $name $index
        incr length
        set domain [driver_port [[$item findITerm CLK] getNet]]
        if {$domain ni $domains} {
            lappend domains $domain
        }
        if {[driver_port [[$item findITerm SE] getNet]] ne "scan_en"} {
            lappend problems "$name SE not on scan_en"
        }
        set net [[$item findITerm QN] getNet]
    }
    if {$end ne "scan_out\[$index\]"} {
        lappend problems "chain $index ends at '$end'"
    }
    if {$length > 1000} {
        lappend problems "chain $index holds $length flops"
    }
    if {[llength $domains] != 1 || [lindex $domains 0] ni {clk fclk}} {
        lappend problems "chain $index clocked from '$domains'"
    }
    puts "check_floorplan: chain $index, $length flops on $domains"
    incr chains
}
if {[dict size $on_chain] != $scan} {
    lappend problems "[dict size $on_chain] of $scan scan flops on chains"
}
if {$chains == 0} {
    lappend problems "no scan chain"
}
verdict "scan chains" $problems

# Report the verdict
if {$failures} {
    puts "check_floorplan: FAIL ($failures checks)"
    exit 1
}
puts "check_floorplan: pass"
