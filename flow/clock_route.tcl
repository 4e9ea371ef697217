# Upper clock routing on M6 and M7

# The flow sources this hook inside a procedure
global clocked layer width space via m6_origin m6_step m7_origin m7_step reserve_step reach
global bins bin taken row_cells row_spans upper_names pen site_width kinds cuts6 v1_gap corner m6_step m7_step
global row_height master_rects block

# Phases
# move: sourced by flow/grt_pre.tcl ahead of the global-route stage's
#   pin_access. Cells whose clock pins have no room for a via stack move
#   here, so that the pin access the stage stores, and the guides, fit the
#   moved cells; every cell on a net above the last buffer level is then
#   FIXED, so that the stage's repairs and legalisation keep it in place.
# draw: the hook before detailed routing. It plans and draws the nets and
#   stops if a cell would have to move, since the detailed router would then
#   find stored pin access that no longer fits the cell (DRT-0300, run r14).
# alone: run on its own on a routed database (GACRUX_ODB), where the moves
#   are followed by an incremental global route.
if {[info exists ::clock_route_phase]} {
    set phase $::clock_route_phase
} elseif {[info exists ::env(GACRUX_ODB)]} {
    set phase alone
} else {
    set phase draw
}

# Load a routed database when run on its own
# As the flow's hook before detailed routing, the design is already loaded.
if {[info exists ::env(GACRUX_ODB)]} {
    source $::env(SCRIPTS_DIR)/util.tcl
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    read_db $::env(GACRUX_ODB)
    set ::clock_tree_built 1
    read_sdc $::env(GACRUX_FUNC_SDC)
    set_thread_count $::env(NUM_CORES)
}
set work [expr {[info exists ::env(GACRUX_WORK)] ? $::env(GACRUX_WORK) : $::env(REPORTS_DIR)}]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Find the nets above the last buffer level
# The same rule as the product-rule check: a clock net that reaches no
# register, latch or SRAM clock pin.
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
set clock_nets [dict create]
foreach clock [all_clocks] {
    foreach net [sta::find_clk_nets $clock] {
        dict set clock_nets [$net getName] $net
    }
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
puts "clock_route: [llength $upper] clock nets above the last buffer level"

# Track grids
foreach name {M1 M2 M3 M4 M5 M6 M7} {
    set layer($name) [$tech findLayer $name]
    set width($name) [$layer($name) getWidth]
    set space($name) [$layer($name) getSpacing]
}
foreach name {VIA12 VIA23 VIA34 VIA45 VIA56 VIA67} {
    set via($name) [$tech findVia $name]
}
set m6_grid [$block findTrackGrid $layer(M6)]
lassign [$m6_grid getGridPatternY 0] m6_origin m6_count m6_step
set m7_grid [$block findTrackGrid $layer(M7)]
lassign [$m7_grid getGridPatternX 0] m7_origin m7_count m7_step
set reserve_step [expr {4 * $m6_step}]
proc m6_free_track {y} {
    upvar #0 m6_origin origin reserve_step step
    return [expr {($y - $origin) % $step != 0}]
}
proc m7_free_track {x} {
    upvar #0 m7_origin origin reserve_step step
    return [expr {($x - $origin) % $step != 0}]
}
set reach [expr {2 * $m6_step}]

# Supply shapes
# Keep-outs for the via stacks and the M6 and M7 wires, each grown by the
# layer's spacing.
set supply [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via_def [$box getTechVia]
                if {$via_def eq "NULL"} {
                    set via_def [$box getBlockVia]
                }
                lassign [$box getViaXY] vx vy
                foreach via_box [$via_def getBoxes] {
                    set name [[$via_box getTechLayer] getName]
                    if {$name in {M2 M3 M4 M5 M6 M7}} {
                        dict lappend supply $name [list [expr {$vx + [$via_box xMin]}] [expr {$vy + [$via_box yMin]}] \
                            [expr {$vx + [$via_box xMax]}] [expr {$vy + [$via_box yMax]}]]
                    }
                }
                continue
            }
            set name [[$box getTechLayer] getName]
            if {$name in {M2 M3 M4 M5 M6 M7}} {
                dict lappend supply $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
dict for {name boxes} $supply {
    puts "clock_route: [llength $boxes] supply shapes on $name"
}

# Bin the supply shapes by 2 um for the overlap tests
# The clock nets' own via stacks join the bins as they are placed.
set bin 2000
set bins [dict create]
proc add_box {name x0 y0 x1 y1} {
    upvar #0 bins bins bin bin
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
        for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
            dict lappend bins "$name,$bx,$by" [list $x0 $y0 $x1 $y1]
        }
    }
}
dict for {name boxes} $supply {
    foreach box $boxes {
        add_box $name {*}$box
    }
}

# Gaps to a shape already there
# A shape wider than the layer's minimum width wants 72 nm on M4 to M7 (the
# wide-metal row of the spacing tables in the technology LEF), and shapes
# that meet only corner to corner want the corner spacing. The drawing of
# 88041f7, checked alone by the router's checker, broke both beside the
# supply straps (482 markers on M5, 3 on M4).
array set corner {M2 20 M3 20 M4 40 M5 40 M6 40 M7 40}
proc blocked {name x0 y0 x1 y1} {
    upvar #0 bins bins bin bin space space width width corner corner
    set far [expr {$name in {M4 M5 M6 M7} ? 72 : max($space($name), $corner($name))}]
    for {set bx [expr {($x0 - $far) / $bin}]} {$bx <= ($x1 + $far) / $bin} {incr bx} {
        for {set by [expr {($y0 - $far) / $bin}]} {$by <= ($y1 + $far) / $bin} {incr by} {
            if {![dict exists $bins "$name,$bx,$by"]} continue
            foreach box [dict get $bins "$name,$bx,$by"] {
                lassign $box a0 b0 a1 b1
                set gx [expr {max($a0 - $x1, $x0 - $a1)}]
                set gy [expr {max($b0 - $y1, $y0 - $b1)}]
                if {$gx >= $far || $gy >= $far} continue
                if {$gx < 0 && $gy < 0} {
                    return 1
                }
                set gap $space($name)
                if {$name in {M4 M5 M6 M7} && min($a1 - $a0, $b1 - $b0) > $width($name)} {
                    set gap 72
                }
                if {$gx < 0 || $gy < 0} {
                    if {max($gx, $gy) < $gap} {
                        return 1
                    }
                } elseif {max($gx, $gy) < $corner($name) || hypot($gx, $gy) < $gap} {
                    return 1
                }
            }
        }
    }
    return 0
}

# Clock wire occupancy
# Each M6 track and M7 track holds the spans that clock nets already took.
set taken [dict create]
proc span_free {key low high net {alone 0}} {
    upvar #0 taken taken m6_step m6_step m7_step m7_step
    lassign [split $key ,] name position

    # Check the track itself, 18 nm wider for the 50 nm end-of-line keep-out
    # With alone set, the net's own spans count too.
    if {[dict exists $taken $key]} {
        foreach span [dict get $taken $key] {
            lassign $span a b owner
            if {($alone || $owner ne $net) && $a < $high + 18 && $low - 18 < $b} {
                return 0
            }
        }
    }

    # Check the neighbouring tracks for line ends within the corner spacing
    # Callers pass the span grown by 32 nm on each side.
    set step [expr {$name eq "M6" ? $m6_step : $m7_step}]
    foreach other [list [expr {$position - $step}] [expr {$position + $step}]] {
        if {![dict exists $taken "$name,$other"]} continue
        foreach span [dict get $taken "$name,$other"] {
            lassign $span a b owner
            if {$owner eq $net} continue
            set gap [expr {max($a - ($high - 32), ($low + 32) - $b)}]
            if {$gap >= 0 && $gap < 40} {
                return 0
            }
        }
    }
    return 1
}
proc take_span {key low high net} {
    upvar #0 taken taken
    dict lappend taken $key [list $low $high $net]
}

# V6 cuts
# Each junction of a branch or column with a trunk, and each column's foot,
# is a 32 nm V6 cut, and cuts keep 45 nm apart (V6.S.1-2-3 of the rule
# deck), also within one net: run r16's sign-off drc found junctions of one
# net on neighbouring tracks 32 nm apart. A cut may repeat one of its own
# net at the same place.
set cuts6 [dict create]
proc cut6_free {x y net} {
    upvar #0 cuts6 cuts6
    for {set bx [expr {$x / 1000 - 1}]} {$bx <= $x / 1000 + 1} {incr bx} {
        for {set by [expr {$y / 1000 - 1}]} {$by <= $y / 1000 + 1} {incr by} {
            if {![dict exists $cuts6 "$bx,$by"]} continue
            foreach cut [dict get $cuts6 "$bx,$by"] {
                lassign $cut a b owner
                if {$a == $x && $b == $y && $owner eq $net} continue
                set gx [expr {max(abs($a - $x) - 32, 0)}]
                set gy [expr {max(abs($b - $y) - 32, 0)}]
                if {$gx * $gx + $gy * $gy < 45 * 45} {
                    return 0
                }
            }
        }
    }
    return 1
}
proc take_cut6 {x y net} {
    upvar #0 cuts6 cuts6
    dict lappend cuts6 "[expr {$x / 1000}],[expr {$y / 1000}]" [list $x $y $net]
}

# Stack boxes on each layer
# The stack rises from the pin at x, y to M4, runs on M4 to x4 where a
# supply strap on M5 leaves room, and runs on M5 to the M6 track at y6.
proc stack_boxes {x y x4 y6 {kind pin}} {
    set boxes {}
    if {$kind eq "pin"} {
        foreach {name dx dy} {M2 20 9 M3 9 20} {
            lappend boxes [list $name [expr {$x - $dx}] [expr {$y - $dy}] [expr {$x + $dx}] [expr {$y + $dy}]]
        }
    }
    if {$kind ne "port_M5"} {
        lappend boxes [list M4 [expr {min($x, $x4) - 44}] [expr {$y - 12}] [expr {max($x, $x4) + 44}] [expr {$y + 12}]]
    }
    lappend boxes [list M5 [expr {$x4 - 12}] [expr {min($y, $y6) - 44}] [expr {$x4 + 12}] [expr {max($y, $y6) + 44}]]
    return $boxes
}

# Pin stacks
# Each pin gets a via stack from its M1 shape up to a free M6 track. The
# stack lands where the M1 shape leaves room for the via enclosure (5 nm
# beyond the cut at each end of a shape as wide as the cut, V1.M1.EN.1 of
# the rule deck), and its
# runs on M4 and M5 stay within two M6 pitches of the pin, as the product
# rule allows for pin access.
proc place_rect {inst x0 y0 x1 y1} {
    lassign [$inst getOrigin] ox oy
    if {$oy eq ""} {
        error "no origin for [$inst getName]"
    }
    switch [$inst getOrient] {
        R0 { return [list [expr {$ox + $x0}] [expr {$oy + $y0}] [expr {$ox + $x1}] [expr {$oy + $y1}]] }
        MX { return [list [expr {$ox + $x0}] [expr {$oy - $y1}] [expr {$ox + $x1}] [expr {$oy - $y0}]] }
        MY { return [list [expr {$ox - $x1}] [expr {$oy + $y0}] [expr {$ox - $x0}] [expr {$oy + $y1}]] }
        R180 { return [list [expr {$ox - $x1}] [expr {$oy - $y1}] [expr {$ox - $x0}] [expr {$oy - $y0}]] }
        default { error "orientation [$inst getOrient] of [$inst getName] not handled" }
    }
}
proc pin_rects {iterm} {
    set inst [$iterm getInst]
    set rects {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne "M1"} continue
            lappend rects [place_rect $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $rects
}

# The cell's own V1 cuts (in its pins and obstructions) and its M2 shapes
# other than the clock pin's own. The abstract does not block them for a
# via placed by script, and run r16's sign-off drc found the stacks' V1
# cuts touching or too near the V1 cuts inside the clock gates' clock pins
# (V1.W.1, V1.S.1, V1.S.2).
proc cell_shapes {iterm layer_name} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set rects {}
    foreach mterm [$master getMTerms] {
        if {$layer_name eq "M2" && [$mterm getName] eq [[$iterm getMTerm] getName]} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] ne $layer_name} continue
                lappend rects [place_rect $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ne $layer_name} continue
        lappend rects [place_rect $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $rects
}
# Every shape on the layer of the cells beside a pin's cell, in its own row
# and the rows above and below. Run r16's cells have M2 shapes and V1 cuts
# near their edges, and the drawing of 88041f7 put three M2 landings within
# the end-of-line keep-out of a neighbouring register's M2.
proc neighbour_shapes {iterm layer_name} {
    upvar #0 row_cells row_cells row_height row_height block block master_rects master_rects
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set y [lindex [$inst getLocation] 1]
    set rects {}
    foreach row_y [list [expr {$y - $row_height}] $y [expr {$y + $row_height}]] {
        if {![dict exists $row_cells $row_y]} continue
        foreach cell [dict get $row_cells $row_y] {
            lassign $cell a b name
            if {$b < [$box xMin] - 200 || $a > [$box xMax] + 200 || $name eq [$inst getName]} continue
            set other [$block findInst $name]
            set master [$other getMaster]
            set key "[$master getName],$layer_name"
            if {![dict exists $master_rects $key]} {
                set shapes {}
                foreach mterm [$master getMTerms] {
                    foreach mpin [$mterm getMPins] {
                        foreach shape [$mpin getGeometry] {
                            if {[[$shape getTechLayer] getName] eq $layer_name} {
                                lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                            }
                        }
                    }
                }
                foreach shape [$master getObstructions] {
                    set layer [$shape getTechLayer]
                    if {$layer ne "NULL" && [$layer getName] eq $layer_name} {
                        lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                    }
                }
                dict set master_rects $key $shapes
            }
            foreach shape [dict get $master_rects $key] {
                lappend rects [place_rect $other {*}$shape]
            }
        }
    }
    return $rects
}
set master_rects [dict create]

# Edge-to-edge distance of two boxes (0 when they touch or overlap)
proc box_gap {a b} {
    lassign $a a0 b0 a1 b1
    lassign $b c0 d0 c1 d1
    set gx [expr {max($c0 - $a1, $a0 - $c1, 0)}]
    set gy [expr {max($d0 - $b1, $b0 - $d1, 0)}]
    return [expr {sqrt($gx * $gx + $gy * $gy)}]
}
# A stack's V1 cut keeps 30 nm from the cell's V1 cuts (the largest V1
# spacing of the rule deck, corner to corner without end caps), and its
# M2 landing keeps the M2 spacing from the cell's other M2 shapes, 25 nm
# beyond its ends for their end-of-line keep-out, and 20 nm corner to
# corner.
set v1_gap 30
proc stack_fits_cell {x y v1_rects m2_rects} {
    set cut [list [expr {$x - 9}] [expr {$y - 9}] [expr {$x + 9}] [expr {$y + 9}]]
    foreach rect $v1_rects {
        if {[box_gap $cut $rect] < $::v1_gap} {
            return 0
        }
    }
    foreach rect $m2_rects {
        lassign $rect a0 b0 a1 b1
        set gx [expr {max($a0 - $x - 20, $x - 20 - $a1)}]
        set gy [expr {max($b0 - $y - 9, $y - 9 - $b1)}]
        if {$gy < 0 && $gx < 25} {
            return 0
        }
        if {$gx < 0 && $gy < $::space(M2)} {
            return 0
        }
        if {$gx >= 0 && $gy >= 0 && (max($gx, $gy) < 20 || ($gx < 25 && $gy < 13))} {
            return 0
        }
    }
    return 1
}

proc pin_stack {iterm net} {
    upvar #0 m6_origin origin m6_step step reach reach
    set best {}
    set pin_box [$iterm getBBox]
    set window_low [expr {[$pin_box xMin] - $reach}]
    set window_high [expr {[$pin_box xMax] + $reach}]
    set window_bottom [expr {[$pin_box yMin] - $reach}]
    set window_top [expr {[$pin_box yMax] + $reach}]
    set v1_rects [concat [cell_shapes $iterm V1] [neighbour_shapes $iterm V1]]
    set m2_rects [concat [cell_shapes $iterm M2] [neighbour_shapes $iterm M2]]
    foreach rect [pin_rects $iterm] {
        lassign $rect x0 y0 x1 y1
        if {$x1 - $x0 < 18 || $y1 - $y0 < 28} continue
        set x [expr {($x0 + $x1) / 2}]
        set low [expr {$y0 + 14}]
        set high [expr {$y1 - 14}]
        set columns [list $x]
        for {set offset 12} {$x - $offset >= $window_low || $x + $offset <= $window_high} {incr offset 12} {
            lappend columns [expr {$x - $offset}] [expr {$x + $offset}]
        }
        set first [expr {$origin + (($low - $step - $origin) / $step) * $step}]
        for {set y6 $first} {$y6 <= $high + $step} {incr y6 $step} {
            if {![m6_free_track $y6] || $y6 < $window_bottom || $y6 > $window_top} continue
            if {[blocked M6 [expr {$x - 4000}] [expr {$y6 - 16}] [expr {$x + 4000}] [expr {$y6 + 16}]]} continue
            set y [expr {min(max($y6, $low), $high)}]
            if {![stack_fits_cell $x $y $v1_rects $m2_rects]} continue
            foreach x4 $columns {
                if {$x4 < $window_low || $x4 > $window_high} continue
                set clear 1
                foreach box [stack_boxes $x $y $x4 $y6] {
                    if {[blocked {*}$box]} {
                        set clear 0
                        break
                    }
                }
                if {!$clear || [blocked M6 [expr {$x4 - 35}] [expr {$y6 - 16}] [expr {$x4 + 35}] [expr {$y6 + 16}]]} continue
                if {![span_free "M6,$y6" [expr {$x4 - 35 - 32}] [expr {$x4 + 35 + 32}] $net]} continue
                set cost [expr {abs($y - $y6) + 2 * abs($x4 - $x) + abs($y6 - ($y0 + $y1) / 2)}]
                lappend best [list $x $y $x4 $y6 $cost]
            }
        }
    }
    set candidates {}
    foreach candidate [lsort -integer -index 4 $best] {
        lappend candidates [concat [lrange $candidate 0 3] pin]
    }
    return $candidates
}

# Port stacks
# A clock port on M4 climbs by one via to M5, and one on M5 runs on M5, to
# an M6 track.
proc port_stack {bterm net} {
    upvar #0 m6_origin origin m6_step step reach reach
    set best {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set pin_layer [[$box getTechLayer] getName]
            if {$pin_layer ni {M4 M5}} {
                error "port [$bterm getName] is on $pin_layer"
            }
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set inset [expr {$pin_layer eq "M4" ? 23 : 12}]
            for {set x4 [expr {[$box xMin] + $inset}]} {$x4 <= [$box xMax] - $inset} {incr x4 12} {
                set first [expr {$origin + (($y - $reach - $origin) / $step) * $step}]
                for {set y6 $first} {$y6 <= $y + $reach} {incr y6 $step} {
                    if {![m6_free_track $y6] || abs($y6 - $y) > $reach} continue
                    if {[blocked M6 [expr {$x4 - 4000}] [expr {$y6 - 16}] [expr {$x4 + 4000}] [expr {$y6 + 16}]]} continue
                    set stack [list $x4 $y $x4 $y6 port_$pin_layer]
                    if {![stack_clear $stack $net]} continue
                    lappend best [concat $stack [expr {abs($y6 - $y)}]]
                }
            }
        }
    }
    set candidates {}
    foreach candidate [lsort -integer -index 5 $best] {
        lappend candidates [lrange $candidate 0 4]
    }
    return $candidates
}

# Route one net as a comb
# A trunk runs on M7 at the pins' median x (or on M6 at their median y,
# whichever is shorter), and each pin's stack joins it by an M6 branch
# (or an M7 branch from a short M6 jog).
proc free_m7_track {x ylow yhigh net {alone 0} {cut_ys {}}} {
    upvar #0 m7_origin origin m7_step step
    set base [expr {$origin + (($x - $origin) / $step) * $step}]
    for {set offset 0} {$offset < 200} {incr offset} {
        foreach candidate [list [expr {$base + $offset * $step}] [expr {$base - ($offset + 1) * $step}]] {
            if {![m7_free_track $candidate]} continue
            if {[blocked M7 [expr {$candidate - 16}] [expr {$ylow - 27}] [expr {$candidate + 16}] [expr {$yhigh + 27}]]} continue
            if {![span_free "M7,$candidate" [expr {$ylow - 27 - 32}] [expr {$yhigh + 27 + 32}] $net $alone]} continue
            set cuts_free 1
            foreach cut_y $cut_ys {
                if {![cut6_free $candidate $cut_y $net]} {
                    set cuts_free 0
                }
            }
            if {!$cuts_free} continue
            return $candidate
        }
    }
    return {}
}
proc free_m6_track {y xlow xhigh net} {
    upvar #0 m6_origin origin m6_step step
    set base [expr {$origin + (($y - $origin) / $step) * $step}]
    for {set offset 0} {$offset < 200} {incr offset} {
        foreach candidate [list [expr {$base + $offset * $step}] [expr {$base - ($offset + 1) * $step}]] {
            if {![m6_free_track $candidate]} continue
            if {[blocked M6 [expr {$xlow - 27}] [expr {$candidate - 16}] [expr {$xhigh + 27}] [expr {$candidate + 16}]]} continue
            if {![span_free "M6,$candidate" [expr {$xlow - 27 - 32}] [expr {$xhigh + 27 + 32}] $net]} continue
            return $candidate
        }
    }
    return {}
}

proc stack_clear {stack net} {
    lassign $stack x y x4 y6 kind
    foreach box [stack_boxes $x $y $x4 $y6 $kind] {
        if {[blocked {*}$box]} {
            return 0
        }
    }
    return [span_free "M6,$y6" [expr {$x4 - 35 - 32}] [expr {$x4 + 35 + 32}] $net]
}
proc take_stack {stack net} {
    lassign $stack x y x4 y6 kind
    take_span "M6,$y6" [expr {$x4 - 35}] [expr {$x4 + 35}] $net
    foreach box [stack_boxes $x $y $x4 $y6 $kind] {
        add_box {*}$box
    }
}

proc median {values} {
    set sorted [lsort -integer $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Move cells whose clock pins lie under the M5 supply straps
# A pin in the middle of a strap pair has no room for a stack within two M6
# pitches, so its cell moves by whole sites and rows to the nearest free
# spot that leaves room. The nets of a moved cell lose their wires (when it
# runs on a routed database) and are routed again; before detailed routing
# the router reaches the moved pins from the global route's guides.
set row_cells [dict create]
set row_spans [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
# Cells with more than one signal pin per site of width keep one free site
# on each side (the padding product rule), so a moved cell keeps that site
# clear beside them. The rule is the one the padding check applies.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set kinds [dict create]
proc cell_kind {master} {
    upvar #0 site_width site_width kinds kinds
    set key [$master getName]
    if {![dict exists $kinds $key]} {
        dict set kinds $key [master_kind $master]
    }
    return [dict get $kinds $key]
}
proc master_kind {master} {
    upvar #0 site_width site_width
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {$signals > [$master getWidth] / double($site_width)} {
        return crowded
    }
    return [expr {$signals ? "signal" : "bare"}]
}
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    dict lappend row_cells $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] [$inst getName] [cell_kind [$inst getMaster]]]
}
proc spot_free {inst x y} {
    upvar #0 row_cells row_cells row_spans row_spans site_width site_width
    set right [expr {$x + [[$inst getMaster] getWidth]}]
    set kind [cell_kind [$inst getMaster]]
    set inside 0
    if {[dict exists $row_spans $y]} {
        foreach span [dict get $row_spans $y] {
            if {$x >= [lindex $span 0] && $right <= [lindex $span 1]} {
                set inside 1
            }
        }
    }
    if {!$inside} {
        return 0
    }
    foreach cell [dict get $row_cells $y] {
        lassign $cell a b name other
        if {$name eq [$inst getName]} continue
        set gap 0
        if {$kind ne "bare" && $other ne "bare" && ($kind eq "crowded" || $other eq "crowded")} {
            set gap $site_width
        }
        if {$a < $right + $gap && $x < $b + $gap} {
            return 0
        }
    }
    return 1
}
proc clock_pins_clear {inst} {
    upvar #0 upper_names upper_names
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![dict exists $upper_names [$net getName]]} continue
        if {![llength [pin_stack $iterm [$net getName]]]} {
            return 0
        }
    }
    return 1
}
set upper_names [dict create]
foreach net $upper {
    dict set upper_names [$net getName] 1
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_orient [dict create]
foreach row [$block getRows] {
    dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}

# Spots by distance: whole sites up to 60 on either side in the cell's own
# row and the three rows above and below, a row costing as much as ten
# sites, each row in its own orientation so that the supply rails still meet.
set spots {}
foreach dy {0 1 -1 2 -2 3 -3} {
    for {set step 0} {$step <= 60} {incr step} {
        foreach sign {1 -1} {
            if {$step == 0 && ($dy == 0 || $sign < 0)} continue
            lappend spots [list [expr {$sign * $step}] $dy [expr {$step + 10 * abs($dy)}]]
        }
    }
}
set spots [lsort -integer -index 2 $spots]

# Run on its own, the global router follows the moves incrementally, so
# that the nets of a moved cell get guides that reach its pins at their new
# places. Ahead of the global-route stage there are no guides yet.
if {$phase eq "alone"} {
    source $::env(FLOW_SCRIPTS)/fastroute.tcl
    global_route -start_incremental
}

set moved 0
set unmoved 0
set rerouted [dict create]
foreach net $upper {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[clock_pins_clear $inst]} continue
        if {$phase eq "draw"} {
            error "clock_route: [$inst getName] would have to move after the global-route stage stored its pin access; the move phase in flow/grt_pre.tcl or a later legalisation left it where its clock pins have no stack"
        }
        lassign [$inst getLocation] x y
        set orient [$inst getOrient]
        set placed 0
        foreach spot $spots {
            lassign $spot step dy
            set new_x [expr {$x + $step * $site_width}]
            set new_y [expr {$y + $dy * $row_height}]
            if {![dict exists $row_orient $new_y] || ![spot_free $inst $new_x $new_y]} continue
            set new_orient $orient
            if {$dy != 0} {
                set new_orient [dict get $row_orient $new_y]
                if {$orient in {MY R180}} {
                    set new_orient [dict get {R0 MY MX R180} $new_orient]
                }
            }
            $inst setOrient $new_orient
            $inst setLocation $new_x $new_y
            if {[clock_pins_clear $inst]} {
                set placed 1
                break
            }
            $inst setOrient $orient
            $inst setLocation $x $y
        }
        if {!$placed} {
            puts "clock_route: [$inst getName] found no spot that clears its clock pins"
            incr unmoved
            continue
        }
        puts "clock_route: [$inst getName] moved by [format %.3f [expr {($new_x - $x) / 1000.0}]] um and $dy rows"
        set cells {}
        foreach cell [dict get $row_cells $y] {
            if {[lindex $cell 2] ne [$inst getName]} {
                lappend cells $cell
            }
        }
        dict set row_cells $y $cells
        dict lappend row_cells $new_y [list $new_x [expr {$new_x + [[$inst getMaster] getWidth]}] [$inst getName] [cell_kind [$inst getMaster]]]
        foreach other [$inst getITerms] {
            set other_net [$other getNet]
            if {$other_net eq "NULL" || [$other_net getSigType] in {POWER GROUND}} continue
            dict set rerouted [$other_net getName] $other_net
        }
        incr moved
    }
}
if {$phase eq "alone"} {
    dict for {name net} $rerouted {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -allow_congestion
    puts "clock_route: $moved cells moved, $unmoved not, [dict size $rerouted] nets to route again"
} else {
    puts "clock_route: $moved cells moved, $unmoved not"
}

# The move phase ends here with every cell on these nets FIXED
if {$phase eq "move"} {
    set fixed [dict create]
    foreach net $upper {
        foreach iterm [$net getITerms] {
            dict set fixed [[$iterm getInst] getName] [$iterm getInst]
        }
    }
    dict for {name inst} $fixed {
        $inst setPlacementStatus FIRM
    }
    puts "clock_route: [dict size $fixed] cells on the nets above the last buffer level held in place"
    return
}

# Stretch a trunk over its junctions
# The trunk is placed over the span of each pin's first stack candidate, but
# a pin may take a later candidate on another M6 track, or a column on
# another M7 track. The trunk then grows to reach every junction, where its
# track is still free. Returns 0 when it cannot.
proc extend_trunk {plan_name layer_name trunk junctions net} {
    upvar 1 $plan_name plan
    lassign [lindex $plan 0] - - - low high
    set new_low [tcl::mathfunc::min $low {*}$junctions]
    set new_high [tcl::mathfunc::max $high {*}$junctions]
    foreach {a b} [list $new_low $low $high $new_high] {
        if {$a >= $b} continue
        if {$layer_name eq "M7"} {
            set box [list [expr {$trunk - 16}] [expr {$a - 27}] [expr {$trunk + 16}] [expr {$b + 27}]]
        } else {
            set box [list [expr {$a - 27}] [expr {$trunk - 16}] [expr {$b + 27}] [expr {$trunk + 16}]]
        }
        if {[blocked $layer_name {*}$box] || ![span_free "$layer_name,$trunk" [expr {$a - 27 - 32}] [expr {$b + 27 + 32}] $net]} {
            puts "clock_route: the $layer_name trunk of $net cannot reach all its junctions"
            return 0
        }
        take_span "$layer_name,$trunk" [expr {$a - 27}] [expr {$b + 27}] $net
    }
    lset plan 0 [list trunk $layer_name $trunk $new_low $new_high]
    return 1
}

# Plan one net as a comb of the given shape
# An M7 trunk takes M6 branches; an M6 trunk takes M7 columns from short M6
# jogs. Returns the plan, or an empty list when a pin finds no branch.
# Each column has an M7 track of its own, whose V6 cuts keep clear of the
# cuts already placed: in run r17 three columns of one net shared a track,
# overlapping on M7 with one V6 cut at the trunk, and sign-off's extraction
# left that net partly without parasitics.
proc plan_comb {name stacks shape} {
    set xs {}
    set ys {}
    foreach candidates $stacks {
        lappend xs [lindex $candidates 0 2]
        lappend ys [lindex $candidates 0 3]
    }
    set xmin [tcl::mathfunc::min {*}$xs]
    set xmax [tcl::mathfunc::max {*}$xs]
    set ymin [tcl::mathfunc::min {*}$ys]
    set ymax [tcl::mathfunc::max {*}$ys]
    set xmid [median $xs]
    set ymid [median $ys]
    set plan {}
    set junctions {}
    if {$shape eq "M7"} {
        set trunk [free_m7_track $xmid $ymin $ymax $name]
        if {$trunk eq {}} {
            puts "clock_route: no M7 trunk for $name"
            return {}
        }
        take_span "M7,$trunk" [expr {$ymin - 27}] [expr {$ymax + 27}] $name
        lappend plan [list trunk M7 $trunk $ymin $ymax]
        foreach candidates $stacks {
            set chosen {}
            foreach stack $candidates {
                lassign $stack - - x y6
                set low [expr {min($x, $trunk) - 27}]
                set high [expr {max($x, $trunk) + 27}]
                if {![stack_clear $stack $name]} continue
                if {[blocked M6 $low [expr {$y6 - 16}] $high [expr {$y6 + 16}]] || ![span_free "M6,$y6" [expr {$low - 32}] [expr {$high + 32}] $name]} continue
                if {![cut6_free $trunk $y6 $name]} continue
                set chosen $stack
                break
            }
            if {![llength $chosen]} {
                puts "clock_route: no free M6 branch for a pin of $name"
                return {}
            }
            take_stack $chosen $name
            take_span "M6,$y6" $low $high $name
            take_cut6 $trunk $y6 $name
            lappend plan [list branch $chosen $trunk]
            lappend junctions $y6
        }
        if {![extend_trunk plan M7 $trunk $junctions $name]} {
            return {}
        }
    } else {
        set trunk [free_m6_track $ymid $xmin $xmax $name]
        if {$trunk eq {}} {
            puts "clock_route: no M6 trunk for $name"
            return {}
        }
        take_span "M6,$trunk" [expr {$xmin - 27}] [expr {$xmax + 27}] $name
        lappend plan [list trunk M6 $trunk $xmin $xmax]
        foreach candidates $stacks {
            set chosen {}
            foreach stack $candidates {
                lassign $stack - - x y6
                if {![stack_clear $stack $name]} continue
                set column [free_m7_track $x [expr {min($y6, $trunk)}] [expr {max($y6, $trunk)}] $name 1 [list $y6 $trunk]]
                if {$column eq {}} continue
                set low [expr {min($x, $column) - 27}]
                set high [expr {max($x, $column) + 27}]
                if {[blocked M6 $low [expr {$y6 - 16}] $high [expr {$y6 + 16}]] || ![span_free "M6,$y6" [expr {$low - 32}] [expr {$high + 32}] $name]} continue
                if {$y6 != $trunk && abs($y6 - $trunk) < 32 + 45} continue
                if {![cut6_free $column $y6 $name] || ![cut6_free $column $trunk $name]} continue
                set chosen $stack
                break
            }
            if {![llength $chosen]} {
                puts "clock_route: no free M6 jog for a pin of $name"
                return {}
            }
            take_stack $chosen $name
            take_span "M6,$y6" $low $high $name
            take_cut6 $column $y6 $name
            take_cut6 $column $trunk $name
            take_span "M7,$column" [expr {min($y6, $trunk) - 27}] [expr {max($y6, $trunk) + 27}] $name
            lappend plan [list column $chosen $column $trunk]
            lappend junctions $column
        }
        if {![extend_trunk plan M6 $trunk $junctions $name]} {
            return {}
        }
    }
    return $plan
}

# Junctions off the trunk
# Each branch meets an M7 trunk at its M6 track, and each column meets an M6
# trunk at its M7 track. A junction outside the trunk's span leaves the pin
# open (run r15: 41 nets open at sign-off's connectivity trace, where the
# trunk spanned only the pins' first stack candidates).
proc plan_opens {plan} {
    set trunk [lindex $plan 0]
    lassign $trunk - trunk_layer position low high
    set opens 0
    foreach item [lrange $plan 1 end] {
        switch [lindex $item 0] {
            branch { set at [lindex $item 1 3] }
            column { set at [lindex $item 2] }
        }
        if {$at < $low || $at > $high} {
            incr opens
        }
    }
    return $opens
}

# Plan every net, then again with the nets that failed first
# A net's pins can lose their last stack candidates to the stacks of the
# nets planned before it, so each net that fails moves to the front of the
# order and every net is planned again from the supply shapes alone.
set supply_bins $bins
set order $upper
for {set pass 1} {$pass <= 4} {incr pass} {
    set bins $supply_bins
    set taken [dict create]
    set cuts6 [dict create]
    set failed_nets {}
    set failed 0
    set routed 0
    set total_length 0
    set opens 0
    set plans [dict create]
    foreach net $order {
        set name [$net getName]
        set stacks {}
        set missing 0
        foreach iterm [$net getITerms] {
            set stack [pin_stack $iterm $name]
            if {![llength $stack]} {
                puts "clock_route: no stack for [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on $name"
                incr missing
                continue
            }
            lappend stacks $stack
        }
        foreach bterm [$net getBTerms] {
            set stack [port_stack $bterm $name]
            if {![llength $stack]} {
                puts "clock_route: no stack for port [$bterm getName]"
                incr missing
                continue
            }
            lappend stacks $stack
        }
        if {$missing} {
            puts "clock_route: $name left to the detailed router ($missing pins without a stack)"
            incr failed
            lappend failed_nets $net
            continue
        }

        # Wire length of each comb shape, from each pin's first stack
        set xs {}
        set ys {}
        foreach candidates $stacks {
            lappend xs [lindex $candidates 0 2]
            lappend ys [lindex $candidates 0 3]
        }
        set xmid [median $xs]
        set ymid [median $ys]
        set vertical [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set horizontal [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        foreach x $xs y6 $ys {
            set vertical [expr {$vertical + abs($x - $xmid)}]
            set horizontal [expr {$horizontal + abs($y6 - $ymid)}]
        }
        set shapes [expr {$vertical <= $horizontal ? {M7 M6} : {M6 M7}}]

        # Try the shorter shape first and the other one if a pin finds no
        # branch, with the tracks and keep-outs of the failed try given back
        set plan {}
        foreach shape $shapes {
            set saved_taken $taken
            set saved_bins $bins
            set saved_cuts6 $cuts6
            set plan [plan_comb $name $stacks $shape]
            if {[llength $plan]} {
                set total_length [expr {$total_length + ($shape eq "M7" ? $vertical : $horizontal)}]
                break
            }
            set taken $saved_taken
            set bins $saved_bins
            set cuts6 $saved_cuts6
        }
        if {![llength $plan]} {
            incr failed
            lappend failed_nets $net
            continue
        }
        set net_opens [plan_opens $plan]
        if {$net_opens} {
            puts "clock_route: $name has $net_opens junctions off its trunk"
            incr opens
        }
        dict set plans $name [list $net $plan]
        incr routed
    }
    puts "clock_route: pass $pass, [llength $upper] nets, $routed planned, $failed failed"
    if {!$failed} {
        break
    }
    set rest {}
    foreach net $order {
        if {$net ni $failed_nets} {
            lappend rest $net
        }
    }
    set order [concat $failed_nets $rest]
}
puts "clock_route: [llength $upper] nets, $routed planned, $failed failed, [format %.1f [expr {$total_length / 1000.0}]] um estimated"
if {$opens} {
    error "clock_route: $opens nets have junctions off their trunks"
}


# Drawing
# Each plan is drawn twice. For the detailed router the nets become special
# nets with these shapes as special wires, which the router keeps as they
# are and routes the other nets around. (A regular wire marked FIXED is not
# enough, since the router still looks for access points on its pins and
# stops with DRT-1231.) After routing, the nets get back their own wires.
proc pen_path {name x y} {
    global pen
    if {$pen(mode) eq "wire"} {
        $pen(encoder) newPath $::layer($name) ROUTED
        $pen(encoder) addPoint $x $y
    }
    set pen(layer) $name
    set pen(x) $x
    set pen(y) $y
}
proc pen_point {x y} {
    global pen
    if {$pen(mode) eq "wire"} {
        $pen(encoder) addPoint $x $y
    } else {
        set half [expr {$::width($pen(layer)) / 2}]
        odb::dbSBox_create $pen(swire) $::layer($pen(layer)) [expr {min($x, $pen(x)) - $half}] [expr {min($y, $pen(y)) - $half}] \
            [expr {max($x, $pen(x)) + $half}] [expr {max($y, $pen(y)) + $half}] COREWIRE
    }
    set pen(x) $x
    set pen(y) $y
}
proc pen_via {name} {
    global pen
    set via_def $::via($name)
    if {$pen(mode) eq "wire"} {
        $pen(encoder) addTechVia $via_def
    } else {
        odb::dbSBox_create $pen(swire) $via_def $pen(x) $pen(y) COREWIRE
    }
    set bottom [[$via_def getBottomLayer] getName]
    set top [[$via_def getTopLayer] getName]
    set pen(layer) [expr {$pen(layer) eq $bottom ? $top : $bottom}]
}
proc pen_rect {x0 y0 x1 y1} {
    global pen
    if {$pen(mode) eq "wire"} {
        $pen(encoder) addRect $x0 $y0 $x1 $y1
    } else {
        odb::dbSBox_create $pen(swire) $::layer($pen(layer)) [expr {$pen(x) + $x0}] [expr {$pen(y) + $y0}] \
            [expr {$pen(x) + $x1}] [expr {$pen(y) + $y1}] COREWIRE
    }
}

# Via landings below M6 get patches up to each layer's minimum area
proc draw_stack {stack} {
    lassign $stack x y x4 y6 kind
    if {$kind eq "pin"} {
        pen_path M1 $x $y
        pen_via VIA12
        pen_rect -20 -9 20 9
        pen_via VIA23
        pen_rect -9 -20 9 20
        pen_via VIA34
        pen_rect -44 -12 44 12
        if {$x4 != $x} {
            pen_point $x4 $y
        }
    } elseif {$kind eq "port_M4"} {
        pen_path M4 $x4 $y
    } else {
        pen_path M5 $x4 $y
    }
    if {$kind ne "port_M5"} {
        pen_via VIA45
        pen_rect -12 -44 12 44
    }
    if {$y6 != $y} {
        pen_point $x4 $y6
    }
    pen_via VIA56
    pen_rect -35 -16 35 16
}
# A junction that an earlier branch or column of the net already cut gets
# no second V6 cut, since the router's checker reads a repeated cut as a
# short (187 markers on the drawing of 88041f7).
proc pen_via_once {name} {
    global pen
    set key "$pen(x),$pen(y)"
    if {[dict exists $pen(cuts) $key]} {
        return 0
    }
    dict set pen(cuts) $key 1
    pen_via $name
    return 1
}
proc draw_plan {plan} {
    global pen
    set pen(cuts) [dict create]
    foreach item $plan {
        switch [lindex $item 0] {
            trunk {
                lassign $item kind trunk_layer position low high
                if {$trunk_layer eq "M7"} {
                    pen_path M7 $position $low
                    pen_point $position $high
                } else {
                    pen_path M6 $low $position
                    pen_point $high $position
                }
            }
            branch {
                lassign $item kind stack trunk
                draw_stack $stack
                lassign $stack - - x4 y6
                if {$trunk != $x4} {
                    pen_point $trunk $y6
                }
                pen_via_once VIA67
            }
            column {
                lassign $item kind stack column trunk
                draw_stack $stack
                lassign $stack - - x4 y6
                if {$column != $x4} {
                    pen_point $column $y6
                }
                if {[pen_via_once VIA67]} {
                    pen_rect -16 -35 16 35
                } else {
                    pen_path M7 $column $y6
                }
                if {$trunk != $y6} {
                    pen_point $column $trunk
                }
                pen_via_once VIA67
            }
        }
    }
}

# Draw the special wires
set pen(mode) special
dict for {name entry} $plans {
    lassign $entry net plan
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    $net setSpecial
    $net clearGuides
    set pen(swire) [odb::dbSWire_create $net ROUTED]
    draw_plan $plan
}
puts "clock_route: special wires drawn for [dict size $plans] nets"

# Take the cells' pins off the drawn nets while the router runs
# The router gives a pin on a special net no access point, and on writing
# its result it stores a null access point for each such pin that belongs to
# an instance whose pin access it computed in the run, which crashes
# (signal 11 in dbITerm::setAccessPoint, run r15; the same crash as
# pin_access after the drawing in run r14). A pin on no net is skipped there.
# The router sees the pins as fixed shapes of no net beside the fixed special
# wires, which its checks leave alone, and routes the other nets around both.
# The restoring hook connects the pins again.
set pins [dict create]
set disconnected 0
dict for {name entry} $plans {
    lassign $entry net plan
    set iterms [$net getITerms]
    dict set pins $name $iterms
    foreach iterm $iterms {
        $iterm disconnect
        incr disconnected
    }
}
set ::clock_route_pins $pins
puts "clock_route: $disconnected cell pins taken off the drawn nets while the router runs"

# Keep the plans for the restoring hook after detailed routing
set ::clock_route_plans $plans

# Stop after the plan when only the plan is wanted
if {[info exists ::env(GACRUX_PLAN_ONLY)]} {
    write_db $work/clock_plan.odb
    exit
}

# As the flow's hook before detailed routing, the router runs next and
# flow/clock_route_restore.tcl gives the nets back their wires after it.
# Run on its own on a routed database, route the other nets around the
# special wires here, restore, and write the result.
if {[info exists ::env(GACRUX_ODB)]} {
    detailed_route -output_drc $work/clock_route_drc.rpt -droute_end_iter $::env(GACRUX_CLOCK_ROUTE_ITER) -verbose 1
    source [file join [file dirname [info script]] clock_route_restore.tcl]
    write_db $work/clock_route.odb
}
