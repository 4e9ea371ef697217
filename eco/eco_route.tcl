# Release 1.1 detailed route of the changed nets

set eco_dir [file dirname [file normalize [info script]]]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_eco_edit.odb 5_1_eco_edit.sdc
set block [ord::get_db_block]

# Count the wire entries of the nets that the edit left alone
# The router may still move a neighbour's wire, so every untouched net is
# compared after it runs, the drawn clock nets above the last buffer level
# among them.
set touched [dict create]
set handle [open $::env(REPORTS_DIR)/eco_edit.rpt]
while {[gets $handle line] >= 0} {
    if {[lindex $line 0] eq "net"} {
        dict set touched [lindex $line 1] 1
    }
}
close $handle
set before [dict create]
foreach net [$block getNets] {
    if {[dict exists $touched [$net getName]] || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    dict set before [$net getName] [$wire count]
}
puts "eco_route: [dict size $before] untouched routed nets fingerprinted"

# Take the fill out while the router runs
# The flow routes before it fills, and the fill goes back afterwards. It is
# not part of the frozen placement.
set fill 0
foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr fill
    }
}
puts "eco_route: $fill fill cells taken out"

# Choose the nets to route
# GACRUX_ECO_ROUTE_MODE "changed" routes the nets that the edit touched and
# keeps every other wire of release 1.0. The router works out the pin
# access of every cell afresh, and where an untouched net's wire meets its
# pin away from the access points that it finds, a worker whose box holds
# the wire's end but none of the points stops the run with DRT-1231 (run
# r18's trials: u_refine.m3_c[9] and u_blkbuf.rows0[0][105], scan inputs of
# untouched flops). The route stage's recipe then names that pin in
# GACRUX_ECO_ROUTE_PINS and runs this script again: the signal nets on the
# named pins' cells lose their wires too. GACRUX_ECO_ROUTE_MODE "all" takes
# every signal net's wires off and keeps the guides, so that the router
# routes all nets as the flow's route stage does.
set mode $::env(GACRUX_ECO_ROUTE_MODE)
set access_nets 0
set access_names {}
if {$mode eq "changed"} {
    set pins {}
    if {[info exists ::env(GACRUX_ECO_ROUTE_PINS)] && [file exists $::env(GACRUX_ECO_ROUTE_PINS)]} {
        set handle [open $::env(GACRUX_ECO_ROUTE_PINS)]
        while {[gets $handle line] >= 0} {
            if {[string trim $line] ne ""} {
                lappend pins [string trim $line]
            }
        }
        close $handle
    }
    foreach pin $pins {
        set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "eco_route: no cell $name for the pin $pin"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr access_nets
                lappend access_names [$net getName]
            }
            dict set touched [$net getName] 1
            dict unset before [$net getName]
        }
    }
    puts "eco_route: [llength $pins] pins without access named, wires of $access_nets more nets taken off"
    # Route on release 1.0's access points (eco/access.tcl)
    source $eco_dir/access.tcl
    eco_access_map $::env(GACRUX_ACCESS_MAP)
    set access_restore [eco_access_prepare $block]
} elseif {$mode eq "all"} {
    set cleared 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    puts "eco_route: wires of $cleared nets taken off"
} else {
    error "eco_route: unknown GACRUX_ECO_ROUTE_MODE $mode"
}

# Hold the drawn clock nets as the flow does
# The nets above the last buffer level are drawn again from their plan as
# special nets, with their cell pins taken off, so that the router neither
# moves them nor looks for access to their pins (DRT-1231 on a branch
# buffer's output otherwise).
# With GACRUX_ECO_CLOCK_HOLD set and the untouched wires kept, these nets
# keep release 1.0's wires as they are instead (eco/clock_hold.tcl), since
# drawn again from the plan on a routed database they come out on other
# tracks and count as rerouted. The make file leaves it off: on run r22 the
# router kept too little room from the held nets' wires, and the sign-off
# command's routing check found 29 spacing and end-of-line violations
# between them and new nets (runs/run-r22.rst).
set clock_hold [expr {$mode eq "changed" && $::env(GACRUX_ECO_CLOCK_HOLD)}]
if {$clock_hold} {
    source $eco_dir/clock_hold.tcl
    set clock_held [eco_clock_hold $block]
} else {
    set ::clock_route_phase draw
    source $::env(FLOW_SCRIPTS)/clock_route.tcl
}

# Route
set_propagated_clock [all_clocks]
set arguments [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5]
if {$mode eq "changed"} {
    lappend arguments -no_pin_access
}
detailed_route {*}$arguments
if {$mode eq "changed"} {
    eco_access_restore $block $access_restore
}
if {$clock_hold} {
    eco_clock_release $clock_held
} else {
    source $::env(FLOW_SCRIPTS)/clock_route_restore.tcl
}

# Stop on antenna violations
# Diodes would need room that the fill holds, so a violation is left to a
# scripted repair of its own rather than patched here.
if {[check_antennas]} {
    error "eco_route: antenna violations after the detailed route"
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
    error "eco_route: the design has unrouted nets"
}

# Compare the untouched nets
set changed {}
dict for {name figures} $before {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL" || [$wire count] != $figures} {
        lappend changed $name
    }
}
puts "eco_route: [llength $changed] untouched nets rerouted by the router"
set report [open $::env(REPORTS_DIR)/eco_route.rpt w]
foreach name $access_names {
    puts $report "access $name"
}
foreach name $changed {
    puts $report "rerouted $name"
}
close $report
set handle [open $::env(RESULTS_DIR)/5_2_eco_route.mode w]
puts $handle $mode
close $handle
orfs_write_db $::env(RESULTS_DIR)/5_2_eco_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_2_eco_route.sdc
