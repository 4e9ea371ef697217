# Netlists, parasitics and mode constraints

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(GACRUX_ODB)
set views $::env(GACRUX_VIEWS)
set design [[ord::get_db_block] getName]
puts "views_misc: $design from $::env(GACRUX_ODB)"

# Resolve one mode's constraints
# Each mode is read in a session of its own, because a second read_sdc would
# add to the first mode's delays and exceptions rather than replace them.
# The parasitics come first, since the SDC measures clock arrivals, and they
# are the slow corner's like the libraries. A warning while reading means a
# constraint that matches nothing, which would be lost from the written file.
if {[info exists ::env(GACRUX_MODE)] && $::env(GACRUX_MODE) ne ""} {
    set mode $::env(GACRUX_MODE)
    if {[info exists ::env(GACRUX_PARASITICS)] && $::env(GACRUX_PARASITICS) eq "placement"} {
        source $::env(PLATFORM_DIR)/setRC.tcl
        estimate_parasitics -placement
        puts "views_misc: DEVELOPMENT ONLY, parasitics estimated from placement, no SPEF read"
    } else {
        read_spef $::env(GACRUX_SPEF)
        puts "views_misc: parasitics from $::env(GACRUX_SPEF)"
    }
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

# Extract one corner
# ASAP7 has one RC rule set ($RCX_RULES), so both corners are extracted with it.
if {[info exists ::env(GACRUX_CORNER)] && $::env(GACRUX_CORNER) ne ""} {
    set corner $::env(GACRUX_CORNER)
    set spef $views/${design}_$corner.spef

    # Give the cuts the platform's resistances
    # The technology LEF leaves them out, and the ECO's extraction takes the
    # figures of setRC.tcl too. The extractor re-encodes the wires of the
    # database it runs on, so the database is never written back.
    foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
        [[[ord::get_db] getTech] findLayer $layer] setResistance $ohms
    }

    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    file delete $design.totCap
    if {![file exists $spef] || [file size $spef] == 0} {
        puts "views_misc: FAIL no parasitics extracted for $corner, is the database routed?"
        exit 1
    }
    puts "views_misc: wrote [file tail $spef] with [file tail $::env(RCX_RULES)]"
    exit
}

# Write the netlists
# The first has the supply pins and every instance of the layout, for LVS and
# flat power. The second leaves out the supplies and the fillers, taps and
# decaps, for simulation and timing.
write_verilog -include_pwr_gnd $views/${design}_pg.v
write_verilog -remove_cells [find_physical_only_masters] $views/$design.v

# Check the supply pins of each
foreach {file wanted} [list ${design}_pg.v 1 $design.v 0] {
    set channel [open $views/$file]
    set found [expr {[string first ".VDD(" [read $channel]] >= 0}]
    close $channel
    if {$found != $wanted} {
        puts "views_misc: FAIL $file [expr {$wanted ? "has no" : "has"}] supply pins"
        exit 1
    }
}
puts "views_misc: wrote ${design}_pg.v and $design.v"
