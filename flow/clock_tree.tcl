# Clock tree

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FLOW_SCRIPTS)/padding.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set leaf_group $::env(GACRUX_LEAF_GROUP)
set fanout $::env(GACRUX_TREE_FANOUT)
set leaf_master [$db findMaster [lindex $::env(GACRUX_LEAF_LADDER) 0]]
set branch_master [$db findMaster $::env(GACRUX_BRANCH_CELL)]
set root_master [$db findMaster $::env(GACRUX_ROOT_CELL)]
foreach master [list $leaf_master $branch_master $root_master] {
    if {$master eq "NULL"} {
        error "clock_tree: a tree cell named in the settings is not in the libraries"
    }
}

# Split the clock gates
# Every gate, and every copy, then drives at most GACRUX_ICG_GROUP registers
# within GACRUX_LEAF_SPAN itself, at the same level as a leaf buffer.
source $::env(FLOW_SCRIPTS)/icg_split.tcl

# Helpers for the tree
proc ::gacrux_centre {group} {
    set xs [lmap item $group {lindex $item 1}]
    set ys [lmap item $group {lindex $item 2}]
    return [list [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$xs]] / [llength $xs])}] \
        [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}$ys]] / [llength $ys])}]]
}

proc ::gacrux_pin_point {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Drive a group of sinks from a new buffer at their mean position
# Each sink is {iterm x y}. The buffer's input pin is returned as a sink of
# the level above.
proc ::gacrux_drive {group master name} {
    set block [ord::get_db_block]
    lassign [::gacrux_centre $group] x y
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_clk"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return [list [$buffer findITerm A] $x $y]
}

# Build the tree of each clock port
# Registers and SRAMs on the port's own net get leaf buffers for groups of
# GACRUX_LEAF_GROUP within GACRUX_LEAF_SPAN (an SRAM's clock pin loads as much as 40 flops, so each
# has a buffer of its own). Leaf buffers and clock gates are then joined by
# levels of branch buffers, GACRUX_TREE_FANOUT sinks each, grouped by
# placement, so every register sits the same number of levels below the
# port. A root buffer at the port drives the top of the tree.
set gate_count 0
foreach port {clk fclk} {
    set bterm [$block findBTerm $port]
    set root_net [$bterm getNet]
    set registers {}
    set srams {}
    set gates {}
    foreach iterm [$root_net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$master getName] eq "fakeram_256x128"} {
            lappend srams [list $iterm {*}[::gacrux_pin_point $iterm]]
        } elseif {[string match ICG* [$master getName]]} {
            lappend gates [list $iterm {*}[::gacrux_pin_point $iterm]]
        } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend registers [list $iterm {*}[::gacrux_pin_point $iterm]]
        } else {
            error "clock_tree: unexpected load [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on $port"
        }
    }

    # Check the gates
    foreach gate $gates {
        set inst [[lindex $gate 0] getInst]
        foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                error "clock_tree: gate [$inst getName] drives another gate, [[$iterm getInst] getName]"
            }
        }
        incr gate_count
    }

    # Add the leaf buffers
    set sinks $gates
    set index 0
    foreach group [::gacrux_split_loads $registers $leaf_group $span] {
        lappend sinks [::gacrux_drive $group $leaf_master "clkleaf_${port}_$index"]
        incr index
    }
    foreach sram $srams {
        lappend sinks [::gacrux_drive [list $sram] $leaf_master "clkleaf_${port}_$index"]
        incr index
    }
    puts "clock_tree: $port has [llength $registers] registers, [llength $srams] SRAMs and [llength $gates] gates, $index leaf buffers"

    # Add the branch levels
    set level 1
    while {[llength $sinks] > $fanout} {
        set above {}
        set index 0
        foreach group [::gacrux_split_loads $sinks $fanout] {
            lappend above [::gacrux_drive $group $branch_master "clkbranch_${port}_${level}_$index"]
            incr index
        }
        puts "clock_tree: $port level $level has [llength $above] branch buffers"
        set sinks $above
        incr level
    }

    # Add the root
    # The centre buffer drives the top level, and a buffer at the port drives
    # the centre buffer, so the port's own driver sees one short wire.
    set centre [::gacrux_drive $sinks $root_master "clkroot_${port}_centre"]
    set port_point {}
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        set port_point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set core [$block getCoreArea]
    set px [expr {min(max([lindex $port_point 0], [$core xMin]), [$core xMax] - [$root_master getWidth])}]
    set py [expr {min(max([lindex $port_point 1], [$core yMin]), [$core yMax] - [$root_master getHeight])}]
    set top [::gacrux_drive [list $centre] $root_master "clkroot_${port}_port"]
    [$block findInst "clkroot_${port}_port"] setLocation $px $py
    [lindex $top 0] connect $root_net
    puts "clock_tree: $port has [expr {$level + 1}] buffer levels from the port to the leaves"
}
puts "clock_tree: $gate_count clock gates"
source $::env(FLOW_SCRIPTS)/supplies.tcl

# Size the leaf drivers to their loads
# Each gate and leaf buffer takes the smallest cell of its ladder whose worst
# clock-pin slew at the slow corner stays within GACRUX_LEAF_SLEW (ps). The
# estimate gives leaf nets the signal wire model, since the router takes
# them on every layer, and upper nets the M6 clock model.
set_wire_rc -clock -layer M6
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set target $::env(GACRUX_LEAF_SLEW)
set ladders [dict create gate $::env(GACRUX_GATE_LADDER) leaf $::env(GACRUX_LEAF_LADDER)]
set drivers {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] || [string match clkleaf_* [$inst getName]]} {
        lappend drivers $inst
    }
}

proc ::gacrux_driver_kind {inst} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        return [list gate GCLK {CLK ENA SE}]
    }
    return [list leaf Y {A}]
}

proc ::gacrux_size_driver {inst ladders target} {
    lassign [::gacrux_driver_kind $inst] kind output
    set name [$inst getName]
    set loads [get_pins -of_objects [get_nets -of_objects [sta::find_pin $name/$output]] -filter "direction==input"]
    foreach cell [dict get $ladders $kind] {
        replace_cell [sta::find_instance $name] [lindex [get_lib_cells */$cell] 0]
        set worst [tcl::mathfunc::max {*}[lmap pin $loads {get_property $pin slew_max}]]
        if {$worst <= $target} break
    }
    return $worst
}

# Halve a driver's loads onto a copy of it
# The copy shares the driver's inputs, so it hangs on the same branch net,
# and it is placed at the centre of its half.
proc ::gacrux_halve_driver {inst suffix} {
    set block [ord::get_db_block]
    lassign [::gacrux_driver_kind $inst] kind output inputs
    set net [[$inst findITerm $output] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $iterm $x $y]
    }
    if {[llength $loads] < 2} {
        return {}
    }
    lassign [::gacrux_split_loads $loads [expr {([llength $loads] + 1) / 2}]] kept moved
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_$suffix"]
    foreach pin $inputs {
        [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set gated [odb::dbNet_create $block "[$net getName]_$suffix"]
    $gated setSigType [$net getSigType]
    [$copy findITerm $output] connect $gated
    foreach load $moved {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $gated
    }
    foreach {item group} [list $inst $kept $copy $moved] {
        lassign [::gacrux_centre $group] x y
        $item setLocation $x $y
        $item setPlacementStatus PLACED
    }
    return $copy
}

# Size, then halve what misses at the largest size
# A driver still above the target at the top of its ladder has its loads
# cut in two, and both halves are sized again, for up to three rounds.
set unmet {}
foreach inst $drivers {
    if {[::gacrux_size_driver $inst $ladders $target] > $target} {
        lappend unmet $inst
    }
}
puts "clock_tree: [llength $unmet] leaf drivers above $target ps at their largest size"
for {set round 1} {$round <= 3 && [llength $unmet]} {incr round} {
    set touched {}
    foreach inst $unmet {
        set copy [::gacrux_halve_driver $inst "load$round"]
        if {$copy ne ""} {
            lappend touched $inst $copy
            lappend drivers $copy
        }
    }
    source $::env(FLOW_SCRIPTS)/supplies.tcl
    estimate_parasitics -placement
    set unmet {}
    foreach inst $touched {
        if {[::gacrux_size_driver $inst $ladders $target] > $target} {
            lappend unmet $inst
        }
    }
    puts "clock_tree: round $round halved [expr {[llength $touched] / 2}] leaf drivers, [llength $unmet] still above $target ps"
}
set sized [dict create]
foreach inst $drivers {
    dict incr sized [[$inst getMaster] getName]
}
dict for {cell count} $sized {
    puts "clock_tree: $count leaf drivers sized to $cell"
}
puts "clock_tree: [llength $unmet] leaf drivers above $target ps at their largest size after halving"

# Buffer the wider enables and legalize
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
check_placement

# Read the constraints again
# Port budgets count from the mean clock arrival, which exists only once the
# tree is built, so the SDC is sourced again with clock_tree_built set.
set ::clock_tree_built 1
read_sdc $::env(GACRUX_FLOW_SDC)
set_propagated_clock [all_clocks]

# Hold test_mode low from here on
# With it free, the shift mode's raw resets reach every flop under the
# functional bound of one clk period, which no shift path has to meet. The
# shift mode times them against its own period at sign-off.
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
report_clock_min_period
report_worst_slack -max
report_worst_slack -min

# Repair and legalize
# A tree trial stops before the repair, so that tree settings are compared on
# the tree and the slack it leaves. Setup repair is bounded to the worst fifth
# of the failing endpoints, and hold is repaired in full, shift paths included.
if {!([info exists ::env(GACRUX_CTS_TRIAL)] && $::env(GACRUX_CTS_TRIAL))} {
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 20 -max_passes 4 -verbose
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
    detailed_placement
    check_placement -verbose
    global_connect
    report_worst_slack -max
    report_worst_slack -min
}

# Save the stage
orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
