# Netlist, parasitics and mode constraints

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(GACRUX_ODB)
set views $::env(GACRUX_VIEWS)
set design [[ord::get_db_block] getName]
puts "views_misc: $design from $::env(GACRUX_ODB)"

# Resolve one mode's constraints
# Each mode is read in a session of its own, because a second read_sdc would
# add to the first mode's delays and exceptions rather than replace them.
# The parasitics come first, since the SDC measures clock arrivals. A warning
# while reading means a constraint that matches nothing, which would be lost
# from the written file.
if {[info exists ::env(GACRUX_MODE)] && $::env(GACRUX_MODE) ne ""} {
    set mode $::env(GACRUX_MODE)
    read_spef $::env(GACRUX_SPEF)
    set ::clock_tree_built 1
    tee -variable log [list read_sdc $::env(GACRUX_SDC_DIR)/$mode.sdc]
    set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $log]
    if {[llength $warnings]} {
        puts "views_misc: FAIL [llength $warnings] warnings while reading $mode.sdc"
        exit 1
    }
    write_sdc -no_timestamp $views/${design}_$mode.sdc
    puts "views_misc: wrote ${design}_$mode.sdc"
    exit
}

# Write the netlists
# The first holds every instance of the layout, for LVS and flat power. The
# second leaves out fillers, taps and decaps, for simulation and timing.
write_verilog $views/$design.v
write_verilog -remove_cells [find_physical_only_masters] $views/${design}_logic.v
puts "views_misc: wrote $design.v and ${design}_logic.v"

# Extract the parasitics
# ASAP7 has one RC rule set, so this one SPEF serves the slow and the fast
# corner alike.
set spef $views/${design}_slow.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
file delete $design.totCap
if {![file exists $spef] || [file size $spef] == 0} {
    puts "views_misc: FAIL no parasitics extracted, is the database routed?"
    exit 1
}
puts "views_misc: wrote [file tail $spef]"
