# Release 1.1 hold repair on the routed ECO database

set eco_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_eco_route.odb 5_2_eco_route.sdc
set block [ord::get_db_block]

# Read the extracted parasitics and the functional constraints
# The constraints are read as flow/eco.tcl reads them, with the test
# controls free so that the scan paths are timed too.
read_spef -corner slow $::env(RESULTS_DIR)/5_2_eco_route.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_2_eco_route.spef
set ::clock_tree_built 1
set ::gacrux_test_free 1
read_sdc $::env(GACRUX_FUNC_SDC)
set_case_analysis 0 [get_ports test_mode]
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# Repair hold with buffers
# The full route moves the leaf clock wires, and with them the skew of old
# scan links by a few picoseconds. Threshold-voltage swaps cannot help a
# link that has no cell between its flops (u_refine.rs_bw[1] to
# u_refine.u_result.mem[80] on run r18's database ended at -1.0 ps).
source $::env(FLOW_SCRIPTS)/fastroute.tcl
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
# The ECO's capture flops, which the edit wrote with the hold uncertainty of
# their clock pins, are repaired to GACRUX_ECO_HOLD_MARGIN and every other
# endpoint below GACRUX_ECO_OLD_HOLD_MARGIN, as in eco/eco_edit.tcl.
set capture_pins {}
set handle [open $::env(RESULTS_DIR)/eco1_captures.txt]
while {[gets $handle line] >= 0} {
    if {[string match "#*" $line]} continue
    if {[llength $line] != 2} {
        error "eco_hold: unparsed line in eco1_captures.txt: $line"
    }
    lassign $line name total
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco_hold: capture flop $name is not in the database"
    }
    set pins [get_pins "[$inst getName]/CLK"]
    if {[llength $pins] != 1} {
        error "eco_hold: [llength $pins] clock pins found on $name"
    }
    set_clock_uncertainty -hold $total $pins
    lappend capture_pins {*}$pins
}
close $handle
if {![llength $capture_pins]} {
    error "eco_hold: eco1_captures.txt names no capture flop"
}
puts "eco_hold: [llength $capture_pins] capture flops repaired to $::env(GACRUX_ECO_HOLD_MARGIN) ps, other endpoints to $::env(GACRUX_ECO_OLD_HOLD_MARGIN) ps"
repair_timing -hold -hold_margin $::env(GACRUX_ECO_OLD_HOLD_MARGIN) -verbose
unset_clock_uncertainty -hold $capture_pins
set added {}
set resized {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend added $inst
    } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
        lappend resized $inst
    }
}
puts "eco_hold: [llength $added] buffers added, [llength $resized] cells resized"

# Legalize the buffers with every other cell held
source $::env(FLOW_SCRIPTS)/padding.tcl
set statuses [dict create]
foreach inst [$block getInsts] {
    if {$inst in $added || $inst in $resized} continue
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus FIRM
}
detailed_placement
dict for {name status} $statuses {
    [$block findInst $name] setPlacementStatus $status
}
global_connect

# Route the changed nets again
set touched [dict create]
foreach inst [concat $added $resized] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco_hold: [dict size $touched] nets to route again"
global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_hold.rpt

# Hold the drawn clock nets and route, as eco_route.tcl does
# Where the route stage kept release 1.0's wires, this route keeps its
# access points too (eco/access.tcl).
set handle [open $::env(RESULTS_DIR)/5_2_eco_route.mode]
set route_mode [string trim [read $handle]]
close $handle
set arguments [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5]
if {$route_mode eq "changed"} {
    source $eco_dir/access.tcl
    eco_access_map $::env(GACRUX_ACCESS_MAP)
    set access_restore [eco_access_prepare $block]
    lappend arguments -no_pin_access
} elseif {$route_mode ne "all"} {
    error "eco_hold: unknown route mode $route_mode"
}
set clock_hold [expr {$route_mode eq "changed" && $::env(GACRUX_ECO_CLOCK_HOLD)}]
if {$clock_hold} {
    source $eco_dir/clock_hold.tcl
    set clock_held [eco_clock_hold $block]
} else {
    set ::clock_route_phase draw
    source $::env(FLOW_SCRIPTS)/clock_route.tcl
}
detailed_route {*}$arguments
if {$route_mode eq "changed"} {
    eco_access_restore $block $access_restore
}
if {$clock_hold} {
    eco_clock_release $clock_held
} else {
    source $::env(FLOW_SCRIPTS)/clock_route_restore.tcl
}
if {[check_antennas]} {
    error "eco_hold: antenna violations after the detailed route"
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
    error "eco_hold: the design has unrouted nets"
}
set report [open $::env(REPORTS_DIR)/eco_hold.rpt w]
foreach inst $added {
    puts $report "added [$inst getName]"
}
foreach inst $resized {
    puts $report "resized [$inst getName]"
}
close $report

# Fill the sites left empty
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
