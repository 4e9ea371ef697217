# Timing model of one corner

# Load the corner alone
# With both corners in one session the fast model gets about the slow
# corner's clock-to-output, which would hide hold at the top, so each corner
# is written in a session of its own.
set corner $::env(GACRUX_CORNER)
set views $::env(GACRUX_VIEWS)
foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
}
read_db $::env(GACRUX_ODB)
set design [[ord::get_db_block] getName]
puts "views_lib: $design at $corner from $::env(GACRUX_ODB)"

# Add the corner's parasitics
# GACRUX_PARASITICS=placement estimates them on a placed database instead,
# to try the model and its check out before routing. Such a model is no
# hand-off view.
set parasitics [expr {[info exists ::env(GACRUX_PARASITICS)] ? $::env(GACRUX_PARASITICS) : "extracted"}]
if {$parasitics eq "extracted"} {
    read_spef $::env(GACRUX_SPEF)
    puts "views_lib: parasitics from $::env(GACRUX_SPEF)"
} elseif {$parasitics eq "placement"} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    puts "views_lib: DEVELOPMENT ONLY, parasitics estimated from placement, no SPEF read"
} else {
    puts "views_lib: FAIL GACRUX_PARASITICS is $parasitics, not extracted or placement"
    exit 1
}

# Copy the constraints without port drivers and loads
# write_timing_model counts the driving cell of the clock port into every arc,
# so the model is written from a copy of the functional SDC that leaves out
# set_driving_cell and set_load. The parent's own drivers and loads then apply
# where the model is used.
set source [open $::env(GACRUX_SDC_DIR)/func.sdc]
set lines [split [read $source] "\n"]
close $source
set copy [file join $views work func_model_$corner.sdc]
set sink [open $copy w]
set dropped 0
foreach line $lines {
    if {[regexp {^\s*(set_driving_cell|set_load)\s} $line]} {
        if {[string index [string trimright $line] end] eq "\\"} {
            error "views_lib: continued line in the SDC: $line"
        }
        puts "views_lib: dropped $line"
        incr dropped
        continue
    }
    puts $sink $line
}
close $sink
puts "views_lib: $dropped lines dropped in [file tail $copy]"

# Read the functional mode on the built tree
# A warning here means a constraint that matches nothing.
set ::clock_tree_built 1
tee -variable log [list read_sdc $copy]
set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $log]
if {[llength $warnings]} {
    puts "views_lib: FAIL [llength $warnings] warnings while reading [file tail $copy]"
    exit 1
}

# Write the model
set model $views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $model
if {![file exists $model] || [file size $model] == 0} {
    puts "views_lib: FAIL no model written"
    exit 1
}
puts "views_lib: wrote [file tail $model]"
