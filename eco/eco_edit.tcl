# Release 1.1 edit on the release 1.0 database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(GACRUX_START_ODB)
set_thread_count $::env(NUM_CORES)
read_sdc $::env(GACRUX_START_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Find an instance or port by its netlist name
# The database keeps the brackets of escaped names escaped.
proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}
proc find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst [escaped $name]]
    if {$inst eq "NULL"} {
        set inst [$block findInst $name]
    }
    return $inst
}
proc find_port {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        set bterm [$block findBTerm [escaped $name]]
    }
    return $bterm
}

# Note the placement status of every existing cell
set original_status [dict create]
foreach inst [$block getInsts] {
    dict set original_status [$inst getName] [$inst getPlacementStatus]
}
set start_insts [dict size $original_status]

# Read release 1.0's extracted parasitics
# They stand for every old net until the detailed route, and the new nets
# have none yet, which makes hold on them look worse than it is.
read_spef -corner slow $::env(GACRUX_START_SPEF)
read_spef -corner fast $::env(GACRUX_START_SPEF)
set_propagated_clock [all_clocks]

# Start an incremental global route
source $::env(FLOW_SCRIPTS)/fastroute.tcl
global_route -start_incremental

# Read the patch
set patch_cells {}
set patch_pins {}
set patch_clocks [dict create]
set patch_groups [dict create]
set patch_ports {}
set handle [open $::env(GACRUX_PATCH)]
while {[gets $handle line] >= 0} {
    set fields [split $line " "]
    switch -- [lindex $fields 0] {
        cell { lappend patch_cells [lrange $fields 1 2] }
        pin { lappend patch_pins [lrange $fields 1 end] }
        group { dict set patch_groups [lindex $fields 1] [lrange $fields 2 end] }
        clock { dict set patch_clocks [lindex $fields 1] [lindex $fields 2] }
        port { lappend patch_ports [lrange $fields 1 end] }
        default { error "eco_edit: unread patch line: $line" }
    }
}
close $handle
puts "eco_edit: patch of [llength $patch_cells] cells, [llength $patch_pins] pins, [llength $patch_ports] ports"

# Remove the old drivers of the changed ports
set removed {}
foreach entry $patch_ports {
    set bterm [find_port [lindex $entry 0]]
    if {$bterm eq "NULL"} {
        error "eco_edit: no port [lindex $entry 0]"
    }
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne $net && [$other getNet] ne "NULL"} {
                    error "eco_edit: [$inst getName], the old driver of [lindex $entry 0], drives more"
                }
            }
            lappend removed [$inst getName]
            odb::dbInst_destroy $inst
        }
    }
}
puts "eco_edit: removed [llength $removed] old port drivers: $removed"

# Create the cells
# A register becomes its scan twin of the same threshold voltage, as the
# flow's scan swap does.
set new_insts [dict create]
foreach entry $patch_cells {
    lassign $entry name master_name
    if {[regexp {^DFFHQNx[1-3]_ASAP7_75t_(\w+)$} $master_name -> vt]} {
        set master_name SDFHx1_ASAP7_75t_$vt
    }
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "eco_edit: no master $master_name"
    }
    if {[find_inst $name] ne "NULL"} {
        error "eco_edit: $name exists already"
    }
    set inst_name [expr {[string match {eco1_*} $name] ? $name : [escaped $name]}]
    set inst [odb::dbInst_create $block $master $inst_name]
    dict set new_insts $name $inst
}

# Connect the pins
set new_nets [dict create]
proc patch_net {kind ref {pin ""}} {
    global new_nets block
    switch -- $kind {
        new {
            if {![dict exists $new_nets $ref]} {
                set bterm [find_port $ref]
                if {$bterm ne "NULL"} {
                    dict set new_nets $ref [$bterm getNet]
                } else {
                    dict set new_nets $ref [odb::dbNet_create $block $ref]
                }
            }
            return [dict get $new_nets $ref]
        }
        reg {
            set inst [find_inst $ref]
            if {$inst eq "NULL"} {
                error "eco_edit: no register $ref in the start database"
            }
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "eco1_[regsub -all {[^A-Za-z0-9_]} $ref _]_$pin"]
                $iterm connect $net
            }
            return $net
        }
        port {
            set bterm [find_port $ref]
            if {$bterm eq "NULL"} {
                error "eco_edit: no port $ref"
            }
            set net [$bterm getNet]
            # The sign-off asks for a buffer between an input port and any
            # logic, and release 1.0's flow put one there, so the patch
            # reads the port behind it: at the output of the port's buffer
            # when every load of the port's net is a buffer.
            if {[$bterm getIoType] eq "INPUT"} {
                set buffers {}
                set others 0
                foreach iterm [$net getITerms] {
                    if {[string match {BUF*} [[[$iterm getInst] getMaster] getName]] && [$iterm isInputSignal]} {
                        lappend buffers [[$iterm getInst] getName]
                    } else {
                        incr others
                    }
                }
                if {[llength $buffers] && !$others} {
                    set buffer [$block findInst [lindex [lsort $buffers] 0]]
                    return [[$buffer findITerm Y] getNet]
                }
            }
            return $net
        }
        default {
            error "eco_edit: constant $ref on a pin; the patch should carry no constants"
        }
    }
}
set read_regs [dict create]
foreach entry $patch_pins {
    lassign $entry name pin kind ref extra
    set inst [dict get $new_insts $name]
    if {$kind eq "reg"} {
        set net [patch_net reg $ref $extra]
        dict set read_regs $ref 1
    } else {
        set net [patch_net $kind $ref]
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco_edit: $name has no pin $pin"
    }
    $iterm connect $net
}
puts "eco_edit: [dict size $new_insts] cells and [dict size $new_nets] nets connected, [dict size $read_regs] existing registers read"

# Find where each new cell belongs
# A cell goes to the mean of the pins it meets on existing cells and ports,
# and of the new cells already placed, repeated until every cell has a spot;
# cells with a fixed spot keep it.
proc pin_spot {iterm} {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    return [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
}
proc find_spots {fixed} {
    global new_insts original_status
    set spots $fixed
    for {set round 0} {$round < 20} {incr round} {
        set changed 0
        dict for {name inst} $new_insts {
            if {[dict exists $fixed [$inst getName]]} continue
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
                foreach other [$net getITerms] {
                    set other_inst [$other getInst]
                    if {$other_inst eq $inst} continue
                    set other_name [$other_inst getName]
                    if {[dict exists $original_status $other_name]} {
                        lassign [pin_spot $other] x y
                    } elseif {[dict exists $spots $other_name]} {
                        lassign [dict get $spots $other_name] x y
                    } else {
                        continue
                    }
                    lappend xs $x
                    lappend ys $y
                }
                foreach bterm [$net getBTerms] {
                    set box [[lindex [$bterm getBPins] 0] getBBox]
                    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
                }
            }
            if {[llength $xs]} {
                set spot [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
                if {![dict exists $spots [$inst getName]] || [dict get $spots [$inst getName]] ne $spot} {
                    set changed 1
                }
                dict set spots [$inst getName] $spot
            }
        }
        if {!$changed && [dict size $spots] == [dict size $new_insts]} break
    }
    if {[dict size $spots] != [dict size $new_insts]} {
        error "eco_edit: [expr {[dict size $new_insts] - [dict size $spots]}] new cells meet no placed cell"
    }
    return $spots
}
set data_spots [find_spots [dict create]]

# Clock each new register from a leaf net of its siblings
# A sibling is an old register on the same clock gate or clock port in the
# synthesized netlists, so the new register is gated exactly as its
# neighbours are. Of the siblings' leaf nets within GACRUX_ECO_LEAF_REACH um
# of the nearest one to the register's spot, the register takes the one
# with the fewest sinks. On run r18's database the nearest net alone took
# all nine new head flops of the result queue, and its pins reached 61.4 ps
# of slew at TT against the 60 ps limit.
# The flow lets a gate and each of its copies drive at most GACRUX_ICG_GROUP
# registers. Where a gate's leaf nets have too little room left for the
# group's new registers, they take a copy of the gate of their own, as the
# flow's gate split makes one (flow/icg_split.tcl): the same cell on the
# same clock, enable and test enable nets as the gate of the least-loaded
# leaf net, placed at their mean spot. The new registers then stand at the
# same level of the tree as their siblings, which matters for the result
# queue's head, whose registers drive output ports and are held to the
# sign-off's port skew bar.
proc spot_distance {spot b} {
    lassign $spot ax ay
    lassign [pin_spot [$b findITerm CLK]] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
set group_insts [dict create]
dict for {group siblings} $patch_groups {
    set found {}
    foreach sibling $siblings {
        set other [find_inst $sibling]
        if {$other ne "NULL"} {
            lappend found $other
        }
    }
    dict set group_insts $group $found
    puts "eco_edit: clock group $group, [llength $found] of [llength $siblings] old registers found"
}
set reach [expr {$::env(GACRUX_ECO_LEAF_REACH) * $dbu}]
proc sink_count {net} {
    return [llength [$net getITerms]]
}
proc is_gate_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Room on each gated group's leaf nets
set gate_limit $::env(GACRUX_ICG_GROUP)
set group_new [dict create]
dict for {name group} $patch_clocks {
    dict lappend group_new $group $name
}
set crowded [dict create]
dict for {group names} $group_new {
    set nets [dict create]
    foreach other [dict get $group_insts $group] {
        set net [[$other findITerm CLK] getNet]
        dict set nets [$net getName] $net
    }
    set gated 1
    set room 0
    dict for {net_name net} $nets {
        if {![is_gate_net $net]} {
            set gated 0
        }
        incr room [expr {$gate_limit - ([sink_count $net] - 1)}]
    }
    if {$gated && $room < [llength $names]} {
        set least ""
        dict for {net_name net} $nets {
            if {$least eq "" || [sink_count $net] < [sink_count $least]} {
                set least $net
            }
        }
        dict set crowded $group $least
        puts "eco_edit: clock group $group has room for $room of its [llength $names] new registers on its gate nets"
    }
}
set leaf_nets [dict create]
dict for {group gate_net} $crowded {
    set gate ""
    foreach iterm [$gate_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set gate [$iterm getInst]
        }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
        error "eco_edit: no clock gate drives [$gate_net getName]"
    }
    set xs {}
    set ys {}
    foreach name [dict get $group_new $group] {
        lassign [dict get $data_spots [[dict get $new_insts $name] getName]] x y
        lappend xs $x
        lappend ys $y
    }
    set copy_name "eco1_gate_$group"
    set copy [odb::dbInst_create $block [$gate getMaster] $copy_name]
    set out_net [odb::dbNet_create $block "${copy_name}_clk"]
    $out_net setSigType CLOCK
    foreach pin {CLK ENA SE} {
        set net [[$gate findITerm $pin] getNet]
        if {$net eq "NULL"} {
            error "eco_edit: gate [$gate getName] has no net on $pin"
        }
        [$copy findITerm $pin] connect $net
    }
    [$copy findITerm GCLK] connect $out_net
    dict set new_insts $copy_name $copy
    dict set data_spots $copy_name [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
    dict set leaf_nets $group $out_net
    puts "eco_edit: gate copy $copy_name ([[$gate getMaster] getName]) of [$gate getName] on [[[$gate findITerm CLK] getNet] getName] for the [llength [dict get $group_new $group]] new registers of clock group $group"
}

set clocked 0
set leaf_loads [dict create]
dict for {name group} $patch_clocks {
    set inst [dict get $new_insts $name]
    if {[dict exists $leaf_nets $group]} {
        set best [dict get $leaf_nets $group]
    } else {
        set spot [dict get $data_spots [$inst getName]]
        set nearest 1e18
        foreach other [dict get $group_insts $group] {
            set nearest [expr {min($nearest, [spot_distance $spot $other])}]
        }
        set best ""
        set best_sinks 1e18
        foreach other [dict get $group_insts $group] {
            if {[spot_distance $spot $other] > $nearest + $reach} continue
            set net [[$other findITerm CLK] getNet]
            set sinks [sink_count $net]
            if {$sinks < $best_sinks} {
                set best $net
                set best_sinks $sinks
            }
        }
        if {$best eq ""} {
            error "eco_edit: no sibling of $name is in the start database"
        }
    }
    [$inst findITerm CLK] connect $best
    dict set leaf_loads [$best getName] [sink_count $best]
    incr clocked
}
dict for {net sinks} $leaf_loads {
    puts "eco_edit: leaf net $net now drives [expr {$sinks - 1}] pins"
}
puts "eco_edit: $clocked new registers clocked from the existing tree"
set spots $data_spots

# Clear filler and decap cells around each spot
# Every existing cell is held in place by the legalizer, so the new cells
# can only go to sites that the fill took.

# Index the fill by row band first, since the design holds 250,000 fill cells
set fill_index [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
    set band [expr {[[$inst getBBox] yMin] / $row_height}]
    dict lappend fill_index $band $inst
}
proc clear_fill_indexed {x y width rows margin} {
    global fill_index row_height removed site_width
    set half [expr {$width / 2 + $margin * $site_width}]
    set x0 [expr {$x - $half}]
    set x1 [expr {$x + $half}]
    set centre [expr {$y / $row_height}]
    set cleared 0
    for {set band [expr {$centre - $rows}]} {$band <= $centre + $rows} {incr band} {
        if {![dict exists $fill_index $band]} continue
        set kept {}
        foreach inst [dict get $fill_index $band] {
            set box [$inst getBBox]
            if {[$box xMax] <= $x0 || [$box xMin] >= $x1} {
                lappend kept $inst
                continue
            }
            lappend removed [$inst getName]
            odb::dbInst_destroy $inst
            incr cleared
        }
        dict set fill_index $band $kept
    }
    return $cleared
}

# Clear wider each round until the legalizer places every new cell
# Cells with the same connections share a spot, so a cluster needs room for
# all of them around it.
source $::env(FLOW_SCRIPTS)/padding.tcl
# The nearest point of a row to a spot
# The core is L-shaped, and a spot between a cell and a port on the notch's
# edges can fall in the notch, where no fill is cleared for it.
set row_boxes [lmap row [$block getRows] {
    set box [$row getBBox]
    list [$box xMin] [$box yMin] [$box xMax]
}]
proc row_spot {x y width} {
    global row_boxes
    set best {}
    set best_distance 1e18
    foreach row $row_boxes {
        lassign $row x0 y0 x1
        set rx [expr {max($x0, min($x1 - $width, $x))}]
        set distance [expr {abs($rx - $x) + abs($y0 - $y)}]
        if {$distance < $best_distance} {
            set best [list $rx $y0]
            set best_distance $distance
        }
    }
    return $best
}
proc legalize_new {spots tag {free {}}} {
    global block row_height original_status
    foreach inst [$block getInsts] {
        if {[dict exists $original_status [$inst getName]] && [$inst getName] ni $free} {
            $inst setPlacementStatus FIRM
        }
    }
    set cleared 0
    set placed 0
    for {set round 0} {$round < 6} {incr round} {
        dict for {name spot} $spots {
            set inst [$block findInst $name]
            lassign $spot x y
            lassign [row_spot $x $y [[$inst getMaster] getWidth]] x y
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr cleared [clear_fill_indexed $x $y [[$inst getMaster] getWidth] $round [expr {4 + 12 * $round}]]
        }
        if {![catch {detailed_placement} message]} {
            set placed 1
            break
        }
        puts "eco_edit: $tag round $round cleared $cleared fill cells so far and the legalizer failed: $message"
    }
    if {!$placed} {
        error "eco_edit: $tag could not be legalized after clearing $cleared fill cells"
    }
    puts "eco_edit: $tag cleared $cleared fill cells in [expr {$round + 1}] rounds"
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $original_status $name]} {
            $inst setPlacementStatus [dict get $original_status $name]
        }
    }
}
legalize_new $spots "new cells"

set far 0
dict for {name inst} $new_insts {
    lassign [dict get $spots [$inst getName]] x y
    lassign [$inst getLocation] lx ly
    set distance [expr {(abs($lx - $x) + abs($ly - $y)) / double($dbu)}]
    set far [expr {max($far, $distance)}]
}
puts [format "eco_edit: new cells legalized, farthest %.1f um from its spot" $far]

# Room for the gate copies' clock stacks
# A gate copy's clock pin joins a net above the last buffer level, which the
# route stage draws on M6 and M7 from a via stack at each pin, and the
# drawing stops where a cell's clock pins have no room for one. The flow's
# own move phase (flow/clock_route.tcl, as flow/grt_pre.tcl runs it) moves
# such a cell to the nearest spot that clears them; the cells that it holds
# in place go back to their own placement status afterwards.
proc eco_clock_moves {} {
    set ::clock_route_phase move
    source $::env(FLOW_SCRIPTS)/clock_route.tcl
    unset ::clock_route_phase
}
eco_clock_moves
dict for {group net} $leaf_nets {
    set copy [$block findInst "eco1_gate_$group"]
    if {![clock_pins_clear $copy]} {
        error "eco_edit: gate copy [$copy getName] found no spot with room for its clock stack"
    }
    lassign [$copy getLocation] x y
    puts [format "eco_edit: gate copy %s at (%.3f, %.3f) um, clock stack clear" [$copy getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $original_status $name]} {
        $inst setPlacementStatus [dict get $original_status $name]
    } elseif {[$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
    }
}


proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Find the clock port behind a clock pin
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 24} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            set input [$driver findITerm CLK]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Find the chain that a scan flop is on
# The scan input is traced back through flops, buffers and inverters to a
# scan_in port bit.
proc chain_of {inst} {
    set seen 0
    while {$seen < 4000} {
        set net [[$inst findITerm SI] getNet]
        set step 0
        while {1} {
            foreach bterm [$net getBTerms] {
                if {[regexp {^scan_in\D*(\d+)} [$bterm getName] -> index]} {
                    return $index
                }
                error "eco_edit: scan path of [$inst getName] reaches port [$bterm getName]"
            }
            set driver ""
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
            if {$driver eq ""} {
                error "eco_edit: scan path of [$inst getName] has no driver"
            }
            if {[string match SDFH* [[$driver getMaster] getName]]} {
                set inst $driver
                break
            }
            set input [$driver findITerm A]
            if {$input eq "NULL"} {
                error "eco_edit: scan path meets [$driver getName] ([[$driver getMaster] getName])"
            }
            set net [$input getNet]
            incr step
            if {$step > 64} {
                error "eco_edit: scan path of [$inst getName] runs through 64 cells"
            }
        }
        incr seen
    }
    error "eco_edit: no scan_in port within 4000 flops"
}

# Put each new register on a scan chain
# It goes just ahead of the nearest new register of its clock domain that
# is already on a chain within GACRUX_ECO_SCAN_REACH, so that the new
# registers of one neighbourhood form one run on a chain and cut one old
# scan link between them; otherwise just ahead of the nearest old scan flop
# of its domain. Either way it takes the shift enable of the flop that it
# goes ahead of, which passes its scan input on. On run r21's database one
# old flop for each new register cut 81 old scan links and joined 45 shift
# enable nets, and each of them counted as a rerouted net. No chain grows
# past the specification's 1,000 flops.
set chain_limit 1000
set chain_length [dict create]
set in_report [open $::env(GACRUX_START_CHAINS)]
while {[gets $in_report line] >= 0} {
    set fields [split $line " "]
    if {[lindex $fields 0] eq "chain"} {
        dict set chain_length [lindex $fields 1] [lindex $fields 3]
    }
}
close $in_report
if {![dict size $chain_length]} {
    error "eco_edit: no chain in $::env(GACRUX_START_CHAINS)"
}
set old_scan {}
foreach inst [$block getInsts] {
    if {[dict exists $original_status [$inst getName]] && [string match SDFHx1_* [[$inst getMaster] getName]]} {
        lappend old_scan $inst
    }
}
set scan_reach [expr {$::env(GACRUX_ECO_SCAN_REACH) * $dbu}]
set used [dict create]
set scan_captures {}
set chain_added [dict create]
set new_scan {}
set new_chain [dict create]
set stitched 0
set runs 0
dict for {name group} $patch_clocks {
    set inst [dict get $new_insts $name]
    set domain [clock_port [$inst findITerm CLK]]
    set best ""
    set best_distance $scan_reach
    foreach other $new_scan {
        if {[dict exists $used [$other getName]]} continue
        set other_distance [distance $inst $other]
        if {$other_distance > $best_distance} continue
        if {[clock_port [$other findITerm CLK]] ne $domain} continue
        set chain [dict get $new_chain [$other getName]]
        if {[dict get $chain_length $chain] >= $chain_limit} continue
        set best $other
        set best_distance $other_distance
    }
    if {$best ne ""} {
        set chain [dict get $new_chain [$best getName]]
    } else {
        set best_distance 1e18
        foreach other $old_scan {
            if {[dict exists $used [$other getName]]} continue
            set other_distance [distance $inst $other]
            if {$other_distance >= $best_distance} continue
            if {[clock_port [$other findITerm CLK]] ne $domain} continue
            set best $other
            set best_distance $other_distance
        }
        if {$best eq ""} {
            error "eco_edit: no scan flop in domain $domain for $name"
        }
        set chain [chain_of $best]
        if {![dict exists $chain_length $chain]} {
            error "eco_edit: chain $chain of [$best getName] is not in $::env(GACRUX_START_CHAINS)"
        }
        if {[dict get $chain_length $chain] >= $chain_limit} {
            error "eco_edit: chain $chain of [$best getName] holds $chain_limit flops already"
        }
        lappend scan_captures [$best getName]
        incr runs
    }
    dict set used [$best getName] 1
    dict incr chain_added $chain
    dict incr chain_length $chain
    dict set new_chain [$inst getName] $chain
    lappend new_scan $inst
    set si_net [[$best findITerm SI] getNet]
    [$best findITerm SI] disconnect
    [$inst findITerm SI] connect $si_net
    set qn_net [[$inst findITerm QN] getNet]
    if {$qn_net eq "NULL"} {
        error "eco_edit: $name has no output net"
    }
    [$best findITerm SI] connect $qn_net
    [$inst findITerm SE] connect [[$best findITerm SE] getNet]
    incr stitched
}
puts "eco_edit: $stitched new registers stitched in $runs runs, chains lengthened: $chain_added"

# Write the chain report with the new lengths
set in_report [open $::env(GACRUX_START_CHAINS)]
set out_report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
while {[gets $in_report line] >= 0} {
    set fields [split $line " "]
    if {[lindex $fields 0] eq "chain" && [dict exists $chain_added [lindex $fields 1]]} {
        lset fields 3 [expr {[lindex $fields 3] + [dict get $chain_added [lindex $fields 1]]}]
        set line [join $fields " "]
    }
    puts $out_report $line
}
close $in_report
close $out_report

# Connect the supplies
global_connect

# Repair hold
# A new register's scan input comes straight from its neighbour, which wants
# hold buffers as the flow's own stitching did. Old endpoints are repaired
# only where they fall under the margin on release 1.0's parasitics.
# The functional constraints are read again here, after release 1.0's
# parasitics, with the test controls free, as flow/eco.tcl and
# eco/eco_hold.tcl read them: port budgets count from the mean clock arrival
# that the constraints measure on the parasitics loaded when they are read.
# Read before the parasitics, as at the top of this script, they put the
# refill data FIFO's and the input unpacker's port paths 7 to 10 ps under
# zero hold slack on run r21's database, where the sign-off command, with
# the constraints read after the parasitics, finds +4.8 ps and more.
set ::clock_tree_built 1
set ::gacrux_test_free 1
read_sdc $::env(GACRUX_FUNC_SDC)
set_case_analysis 0 [get_ports test_mode]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
report_worst_slack -max
report_worst_slack -min

# Hold margins
# The ECO's own endpoints (the new registers, and the old flops whose scan
# input now comes from a new register) are repaired to
# GACRUX_ECO_HOLD_MARGIN. Every other endpoint is repaired only below
# GACRUX_ECO_OLD_HOLD_MARGIN: on run r21's database a margin of 5 ps for
# all endpoints put 82 buffer chains on old paths that release 1.0 had
# signed off with less (the refill data FIFO's input paths, +4.8 ps at FF),
# and each of them counted an old net and its new ones as rerouted. The
# repair runs with the smaller margin, and the ECO's capture clock pins take
# the difference as hold uncertainty on top of their clock's own.
# A new register's scan output meets the next flop's scan input over a few
# microns. When every net was routed again, two old scan links on run r18's
# database ended 6 ps below their repaired slack (-1.0 ps), and 12 ps more
# hold uncertainty on these capture pins answered it, at the cost of 70 to
# 110 more buffers. The route now keeps the untouched wires and the hold
# stage repairs on the extracted route, so the make file sets
# GACRUX_ECO_SCAN_HOLD to 0 ps; the knob stays for a route that moves them.
set handle [open $::env(GACRUX_START_SDC)]
set sdc [read $handle]
close $handle
set clock_hold [dict create]
foreach {line value clock} [regexp -all -inline {set_clock_uncertainty -hold ([0-9.]+) (\S+)} $sdc] {
    dict set clock_hold $clock $value
}
set old_margin $::env(GACRUX_ECO_OLD_HOLD_MARGIN)
set extra [expr {$::env(GACRUX_ECO_HOLD_MARGIN) - $old_margin}]
if {$extra < 0} {
    error "eco_edit: the old endpoints' hold margin $old_margin is above the ECO's $::env(GACRUX_ECO_HOLD_MARGIN)"
}
set captures [dict create]
foreach name $scan_captures {
    dict set captures $name [list [$block findInst $name] [expr {$extra + $::env(GACRUX_ECO_SCAN_HOLD)}]]
}
dict for {name group} $patch_clocks {
    set inst [dict get $new_insts $name]
    dict set captures [$inst getName] [list $inst $extra]
}
set capture_pins {}
dict for {name entry} $captures {
    lassign $entry inst add
    if {$inst eq "NULL"} {
        error "eco_edit: capture flop $name is not in the database"
    }
    set domain [clock_port [$inst findITerm CLK]]
    if {![dict exists $clock_hold $domain]} {
        error "eco_edit: no hold uncertainty of $domain in $::env(GACRUX_START_SDC) for $name"
    }
    set pins [get_pins "$name/CLK"]
    if {[llength $pins] != 1} {
        error "eco_edit: [llength $pins] clock pins found on $name"
    }
    set total [expr {[dict get $clock_hold $domain] + $add}]
    dict set captures $name $total
    set_clock_uncertainty -hold $total $pins
    lappend capture_pins {*}$pins
}
puts "eco_edit: [dict size $captures] capture flops repaired to $::env(GACRUX_ECO_HOLD_MARGIN) ps, other endpoints to $old_margin ps"
set handle [open $::env(RESULTS_DIR)/eco1_captures.txt w]
puts $handle "# Written by eco/eco_edit.tcl: the ECO's capture flops and the hold uncertainty (ps) of their clock pins"
dict for {name total} $captures {
    puts $handle [list $name $total]
}
close $handle
repair_timing -hold -hold_margin $old_margin -verbose
unset_clock_uncertainty -hold $capture_pins
set buffer_spots [dict create]
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]} {
        dict set buffer_spots $name [$inst getLocation]
        dict set new_insts $name $inst
    } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
        lappend resized $name
    }
}
puts "eco_edit: hold repair added [dict size $buffer_spots] buffers and resized [llength $resized] cells"
if {[dict size $buffer_spots] || [llength $resized]} {
    foreach name $resized {
        set inst [$block findInst $name]
        dict set buffer_spots $name [$inst getLocation]
    }
    legalize_new $buffer_spots "hold buffers" $resized
}
global_connect

# Route the changed nets again
# Every net on a new, resized or rewired cell loses its wires and is routed
# afresh by the incremental global route and the detailed router.
set touched [dict create]
set changed_insts [dict keys $new_insts]
foreach name $resized {
    lappend changed_insts $name
}
foreach name $changed_insts {
    set inst [find_inst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst $name]
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
set wires 0
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr wires
    }
}
puts "eco_edit: [dict size $touched] nets to route, $wires of them had wires"
global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Record the edit
set report [open $::env(REPORTS_DIR)/eco_edit.rpt w]
puts $report "start [dict size $original_status] cells"
puts $report "added [dict size $new_insts] cells"
foreach name $resized {
    puts $report "resized $name"
}
foreach name $removed {
    puts $report "removed $name"
}
dict for {name net} $touched {
    puts $report "net $name"
}
close $report
puts "eco_edit: [dict size $new_insts] cells added, [llength $removed] removed ([expr {[llength $removed] - [llength $patch_ports]}] of them fill), [llength $resized] resized, [dict size $touched] nets to route"
orfs_write_db $::env(RESULTS_DIR)/5_1_eco_edit.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_eco_edit.sdc
