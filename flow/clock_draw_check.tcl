# Clock drawing check

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(GACRUX_DIAG_ODB)
set ::clock_tree_built 1
read_sdc $::env(GACRUX_FUNC_SDC)
set_thread_count $::env(NUM_CORES)

# Move, plan and draw as the global-route and route stages do
set planner $::env(GACRUX_CLOCK_ROUTE_SCRIPT)
set ::clock_route_phase move
source $planner
set ::clock_route_phase draw
source $planner
source [file join [file dirname $planner] clock_route_restore.tcl]

# Give the router's checker a cell grid
# A tree database has no global route yet, so it has no GCELLGRID.
set block [ord::get_db_block]
if {[$block getGCellGrid] eq "NULL"} {
    set die [$block getDieArea]
    set grid [odb::dbGCellGrid_create $block]
    set step 4320
    $grid addGridPatternX [$die xMin] [expr {([$die dx] + $step - 1) / $step}] $step
    $grid addGridPatternY [$die yMin] [expr {([$die dy] + $step - 1) / $step}] $step
}

# Check the drawn nets against the cells and the supply grid
# Only the drawn clock nets have wires, so every marker involves them.
set report $::env(GACRUX_WORK)/clock_draw_drc.rpt
drt::check_drc -output_file $report -marker_name clock_draw
set stream [open $report]
set text [read $stream]
close $stream
set counts [dict create]
foreach {- marker_rule marker_layer} [regexp -all -inline {violation type: ([^\n]+)\n\tsrcs: [^\n]*\n\tbbox = [^\n]* on Layer (\S+)} $text] {
    dict incr counts "$marker_rule on $marker_layer"
}
set total [regexp -all {violation type:} $text]
set parsed 0
dict for {key count} $counts {
    puts "clock_draw_check: $key $count"
    incr parsed $count
}
if {$parsed != $total} {
    error "clock_draw_check: $total markers in $report, $parsed parsed"
}
puts "clock_draw_check: $total markers"

# Every net above the last buffer level must be drawn
# A net that the planner leaves to the detailed router breaks the
# clock-layer rule, and has no markers here.
set planned [dict size $::clock_route_plans]
puts "clock_draw_check: $planned of [llength $upper] nets above the last buffer level drawn"

# Extract the drawn nets and trace each one's resistor network
# Run r17's sign-off found one drawn net only partly extracted, where
# columns of the net shared an M7 track, though its lvs passed. Every pin of
# a drawn net must reach the others through the extracted resistors.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set drawn [dict keys $::clock_route_plans]
set spef $::env(GACRUX_WORK)/clock_draw.spef
# write_spef -nets crashed in its net name parser, so the whole design is written
write_spef $spef
set stream [open $spef]
set lines [split [read $stream] "\n"]
close $stream
array set names {}
foreach line $lines {
    if {[regexp {^\*(\d+) (\S+)$} $line - index name]} {
        set names(*$index) $name
    }
}
proc find_root {name} {
    upvar #0 parent parent
    while {$parent($name) ne $name} {
        set name $parent($name)
    }
    return $name
}
set traced 0
set open_nets {}
set section none
foreach line [concat $lines [list "*END"]] {
    set fields [regexp -all -inline {\S+} $line]
    set word [lindex $fields 0]
    if {$word eq "*D_NET"} {
        set net [lindex $fields 1]
        if {[info exists names($net)]} {
            set net $names($net)
        }
        set pins {}
        array unset ::parent
        set section none
        if {$net ni $drawn} {
            unset net
        }
    } elseif {$word in {*CONN *CAP *RES}} {
        set section [string range $word 1 end]
    } elseif {$word eq "*END"} {
        if {[info exists net]} {
            set roots {}
            foreach pin $pins {
                if {![info exists ::parent($pin)]} {
                    set ::parent($pin) $pin
                }
                lappend roots [find_root $pin]
            }
            if {[llength [lsort -unique $roots]] != 1} {
                lappend open_nets $net
            }
            incr traced
            unset net
        }
        set section none
    } elseif {![info exists net]} {
        continue
    } elseif {$section eq "CONN" && $word in {*I *P}} {
        lappend pins [lindex $fields 1]
    } elseif {$section eq "RES" && [llength $fields] == 4} {
        lassign $fields - a b
        foreach node [list $a $b] {
            if {![info exists ::parent($node)]} {
                set ::parent($node) $node
            }
        }
        set ::parent([find_root $a]) [find_root $b]
    }
}
if {$traced != [llength $drawn]} {
    error "clock_draw_check: [llength $drawn] drawn nets, $traced traced in $spef"
}
puts "clock_draw_check: [llength $drawn] drawn nets extracted, [llength $open_nets] with pins that the resistors do not join"
foreach name [lrange $open_nets 0 9] {
    puts "clock_draw_check: open after extraction: $name"
}
if {$total || [llength $open_nets] || $planned != [llength $upper]} {
    error "clock_draw_check: fail"
}
puts "clock_draw_check: pass"
