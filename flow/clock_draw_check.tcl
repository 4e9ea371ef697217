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
if {$total} {
    error "clock_draw_check: fail"
}
puts "clock_draw_check: pass"
