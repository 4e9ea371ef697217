# Clock insertion delay and skew at SS

set insertion_limit [expr {[info exists ::env(GACRUX_INSERTION_LIMIT)] ? $::env(GACRUX_INSERTION_LIMIT) : 350.0}]
set skew_limit [expr {[info exists ::env(GACRUX_SKEW_LIMIT)] ? $::env(GACRUX_SKEW_LIMIT) : 80.0}]
set parasitics [expr {[info exists ::env(GACRUX_PARASITICS)] ? $::env(GACRUX_PARASITICS) : "extracted"}]

# Load the design at the slow corner
set libraries $::env(WC_NLDM_LIB_FILES)
if {[info exists ::env(ADDITIONAL_LIBS)]} {
    lappend libraries {*}$::env(ADDITIONAL_LIBS)
}
foreach file $libraries {
    read_liberty $file
}
read_db $::env(GACRUX_ODB)
set block [ord::get_db_block]
puts "check_clock: [$block getName] from $::env(GACRUX_ODB)"

# Check that every macro has a timing model
set missing {}
set macros {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $master
    if {![llength [get_lib_cells -quiet */$master]]} {
        lappend missing $master
    }
}
if {[llength $missing]} {
    puts "check_clock: fail (no Liberty for [lsort -unique $missing])"
    exit 1
}

# Add the parasitics
# A routed database is extracted with OpenRCX. A database without routes can
# only be estimated from placement, and the verdict then names the estimate.
if {$parasitics eq "extracted"} {
    set routed 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            incr routed
        }
    }
    if {!$routed} {
        puts "check_clock: fail (the database has no routed nets to extract)"
        exit 1
    }
    # The technology LEF gives the cuts no resistance. The flow's databases
    # carry the platform's figures from the floorplan stage on, but another
    # database need not, so each cut layer is set again from setRC.tcl (in
    # kilohms, the Liberty's unit). The signal nets use M1 to M7, so a
    # missing figure for V1 to V6 stops the check.
    set cuts {}
    set rc [open $::env(PLATFORM_DIR)/setRC.tcl]
    foreach line [split [read $rc] \n] {
        if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kohms]} {
            dict set cuts $layer [expr {$kohms * 1000.0}]
        }
    }
    close $rc
    set tech [[ord::get_db] getTech]
    foreach layer {V1 V2 V3 V4 V5 V6} {
        if {![dict exists $cuts $layer]} {
            puts "check_clock: fail (no cut resistance for $layer in $::env(PLATFORM_DIR)/setRC.tcl)"
            exit 1
        }
    }
    set set_cuts {}
    dict for {layer ohms} $cuts {
        [$tech findLayer $layer] setResistance $ohms
        lappend set_cuts [format "%s %.1f" $layer $ohms]
    }
    puts "check_clock: cut resistances in ohms per cut: [join $set_cuts {, }]"
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef [file join $::env(REPORTS_DIR) check_clock.spef]
    write_spef $spef
    read_spef $spef
    puts "check_clock: $routed routed nets extracted with $::env(RCX_RULES)"
} elseif {$parasitics eq "placement"} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    puts "check_clock: parasitics estimated from placement, so every figure is an estimate"
} else {
    puts "check_clock: fail (GACRUX_PARASITICS is $parasitics, not extracted or placement)"
    exit 1
}

# Read the constraints
# The clocks are propagated here as well, so a constraint file that leaves
# them ideal still measures the built tree.
set ::clock_tree_built 1
read_sdc $::env(GACRUX_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max

# Find the sinks
# Register and SRAM clock pins are sinks, and clock gates are not. Each sink
# is timed on its active edge, read from its clock-to-output arc.
set sources [dict create]
foreach clock [all_clocks] {
    foreach pin [$clock sources] {
        dict set sources [get_full_name $pin] [get_name $clock]
    }
}
set active_edges [dict create]
proc active_edge {pin vertex} {
    upvar #0 active_edges active_edges
    set key "[get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]"
    if {![dict exists $active_edges $key]} {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
                dict set active_edges $key [[lindex [$edge timing_arcs] 0] from_edge_name]
                break
            }
        }
        $edges finish
        if {![dict exists $active_edges $key]} {
            error "no clock-to-output arc at $key"
        }
    }
    return [dict get $active_edges $key]
}

# Measure the arrivals at each sink
# The insertion delay is the late arrival less the time of the clock edge
# that caused it, which also covers a tree that inverts the clock. The skew
# is the spread of the late arrivals, since the clock-path derate is budgeted
# on its own. The spread from the earliest early arrival, derate included,
# is printed beside it.
set arrivals [dict create]
set macro_sinks [dict create]
set unclocked {}
foreach pin [all_registers -clock_pins] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set vertex [lindex [$pin vertices] 0]
    set edge [active_edge $pin $vertex]
    set found [dict create]
    foreach side {max min} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
            set path [$paths next]
            set start [$path start_path]
            set name [get_full_name [$start pin]]
            if {![dict exists $sources $name]} continue
            set clock [dict get $sources $name]
            set delay [expr {([$path arrival] - [$start arrival]) * 1e12}]
            if {![dict exists $found $clock $side] || ($side eq "max") == ($delay > [dict get $found $clock $side])} {
                dict set found $clock $side $delay
            }
        }
        $paths finish
    }
    if {![dict size $found]} {
        lappend unclocked [get_full_name $pin]
    }
    dict for {clock delays} $found {
        if {![dict exists $delays max] || ![dict exists $delays min]} {
            error "[get_full_name $pin] lacks a late or an early arrival of $clock"
        }
        dict lappend arrivals $clock [list [dict get $delays max] [dict get $delays min] [get_full_name $pin]]
        if {[get_property [get_cells -of_objects $pin] ref_name] in $macros} {
            dict incr macro_sinks $clock
        }
    }
}

# Compare each clock with the limits
set problems {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![dict exists $arrivals $name]} {
        lappend problems "$name reaches no sink"
        continue
    }
    set sorted [lsort -real -index 0 [dict get $arrivals $name]]
    lassign [lindex $sorted 0] earliest - first_pin
    lassign [lindex $sorted end] latest - last_pin
    set early [lindex [lsort -real -index 1 $sorted] 0 1]
    set skew [expr {$latest - $earliest}]
    set macro_count [expr {[dict exists $macro_sinks $name] ? [dict get $macro_sinks $name] : 0}]
    puts [format "check_clock: %s %d sinks (%d macros), insertion %.1f ps at %s, earliest %.1f ps at %s" \
        $name [llength $sorted] $macro_count $latest $last_pin $earliest $first_pin]
    puts [format "check_clock: %s skew %.1f ps, %.1f ps from the earliest early arrival (%.1f ps)" \
        $name $skew [expr {$latest - $early}] $early]
    if {$latest > $insertion_limit} {
        lappend problems [format "%s insertion %.1f ps over %.0f ps" $name $latest $insertion_limit]
    }
    if {$skew > $skew_limit} {
        lappend problems [format "%s skew %.1f ps over %.0f ps" $name $skew $skew_limit]
    }
}
if {[llength $unclocked]} {
    lappend problems "[llength $unclocked] sinks without a clock arrival, first [lindex $unclocked 0]"
}

# Report the verdict
if {[llength $problems]} {
    puts "check_clock: fail ([join $problems {, }])"
    exit 1
}
puts [format "check_clock: pass (insertion at most %.0f ps, skew at most %.0f ps, %s parasitics)" \
    $insertion_limit $skew_limit $parasitics]
