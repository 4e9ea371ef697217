# Routed-database ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set margin_setup $::env(GACRUX_ECO_SETUP_MARGIN)
set margin_hold $::env(GACRUX_ECO_HOLD_MARGIN)

# Read the routed parasitics
# They come from eco_extract.tcl, run in a session of its own, because the
# extractor re-encodes every wire of the database it runs on (7,012 short
# end pieces became 18,505 on run r12), and 21 of those pieces were then
# missing from the GDS at sign-off.
set spef $::env(RESULTS_DIR)/5_4_eco.spef
read_spef -corner slow $spef
read_spef -corner fast $spef

# Read the constraints after the parasitics
# Port budgets count from the mean clock arrival, which the SDC measures on
# the parasitics that are loaded when it is read.
# The mode's own constraints are read with the test controls free, as the
# flow reads them, but without the flow's early inputs, since these are the
# extracted parasitics that the early inputs stand in for.
set ::clock_tree_built 1
set ::gacrux_test_free 1
read_sdc $::env(GACRUX_FUNC_SDC)
set_case_analysis 0 [get_ports test_mode]
set_propagated_clock [all_clocks]

proc report_state {tag} {
    set setup 1e9
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1] {
        set setup [expr {min($setup, [get_property $path_end slack])}]
    }
    set hold 1e9
    foreach path_end [find_timing_paths -path_delay min -group_path_count 1] {
        set hold [expr {min($hold, [get_property $path_end slack])}]
    }
    puts [format "eco: %s setup %.1f ps, hold %.1f ps, %d slew violations" $tag $setup $hold [sta::max_slew_violation_count]]
}
report_state "before"

# Threshold-voltage twins
# A swap is taken only between masters of the same size whose pins have the
# same shapes, so every routed wire still lands on its pin.
proc shapes {master} {
    set found {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend found [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return [lsort $found]
}
set flavours {R L SL}
set twins [dict create]
set mismatched 0
proc twin {master step} {
    upvar #0 twins twins flavours flavours db db mismatched mismatched
    set key "[$master getName]/$step"
    if {[dict exists $twins $key]} {
        return [dict get $twins $key]
    }
    set found NULL
    if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> stem flavour]} {
        set index [expr {[lsearch $flavours $flavour] + $step}]
        if {$index >= 0 && $index < [llength $flavours]} {
            set other [$db findMaster $stem[lindex $flavours $index]]
            if {$other ne "NULL"} {
                if {[$other getWidth] == [$master getWidth] && [$other getHeight] == [$master getHeight] \
                        && [shapes $other] eq [shapes $master]} {
                    set found $other
                } else {
                    incr mismatched
                }
            }
        }
    }
    dict set twins $key $found
    return $found
}

# Instances on the data part of a path
# The clock network and the fixed cells (clock gates, reset flops) are left
# alone, since the tree stage balanced the one and the RTL chose the other.
proc path_insts {path_end} {
    set insts {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [sta::is_clock $pin]} continue
        set inst [$pin instance]
        if {[string match ICG* [get_property $inst ref_name]] || [string match DFFASRHQN* [get_property $inst ref_name]]} continue
        lappend insts $inst
    }
    return $insts
}

# Collect the instances of every path before any swap
# A swap updates the timing graph, which frees the paths that the search
# returned, so no path is read after the first swap.
proc collect_insts {ends} {
    set seen [dict create]
    foreach path_end $ends {
        foreach inst [path_insts $path_end] {
            dict set seen [get_full_name $inst] $inst
        }
    }
    return [dict values $seen]
}

proc pin_slack {inst side} {
    set worst 1e9
    foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
        set worst [expr {min($worst, [get_property $pin slack_$side])}]
    }
    return $worst
}

proc swap {inst step} {
    set other [twin [[ord::get_db] findMaster [get_property $inst ref_name]] $step]
    if {$other eq "NULL"} {
        return 0
    }
    replace_cell $inst [lindex [get_lib_cells */[$other getName]] 0]
    return 1
}

# Swap the cells of failing paths
# Each pass moves every cell of each path under the margin one flavour
# (step), where the cell's own slack on the other side keeps its guard.
# Passes stop when no path is left or no swap is possible.
proc swap_passes {delay margin step guard_side guard passes} {
    set total 0
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set ends [find_timing_paths -path_delay $delay -group_path_count 2000 -endpoint_path_count 1 -slack_max $margin]
        if {![llength $ends]} break
        set swaps 0
        foreach inst [collect_insts $ends] {
            if {[pin_slack $inst $guard_side] < $guard} continue
            incr swaps [swap $inst $step]
        }
        incr total $swaps
        report_state "$delay pass $pass, [llength $ends] endpoints, $swaps swaps"
        if {!$swaps} break
    }
    return $total
}

# Close setup faster, then hold slower
# A faster cell keeps 5 ps over the hold margin, and a slower one twice the
# setup margin and 10 ps.
set faster [swap_passes max $margin_setup 1 min [expr {$margin_hold + 5}] 6]
set slower [swap_passes min $margin_hold -1 max [expr {2 * $margin_setup + 10}] 4]

# Swap the drivers of slow transitions faster
# The drivers of the pins over their slew limit go to the fastest twin whose
# own hold slack keeps the hold margin.
proc slew_pins {} {
    set report $::env(RESULTS_DIR)/5_4_eco_slew.rpt
    report_check_types -max_slew -violators > $report
    set pins {}
    set stream [open $report]
    foreach line [split [read $stream] "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
            lappend pins $name
        }
    }
    close $stream
    return $pins
}
set drivers [dict create]
foreach name [slew_pins] {
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction==output"] {
        set inst [$pin instance]
        if {[sta::is_clock $pin] || [string match ICG* [get_property $inst ref_name]]} continue
        dict set drivers [get_full_name $inst] $inst
    }
}
set driver_swaps 0
foreach inst [dict values $drivers] {
    while {[pin_slack $inst min] >= $margin_hold + 5 && [swap $inst 1]} {
        incr driver_swaps
    }
}
report_state "slew, [dict size $drivers] drivers, $driver_swaps swaps"
puts "eco: $faster swaps to a faster flavour, $slower to a slower one, $driver_swaps on slew drivers,\
    $mismatched twins refused for their footprint"
report_state "after"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# Save the stage
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
