# Early timing model of one corner

# Check the late model and its constraints
set corner $::env(GACRUX_CORNER)
set views $::env(GACRUX_VIEWS)
set model $::env(GACRUX_MODEL)
set early_model $::env(GACRUX_EARLY_MODEL)
set copy [file join $views work func_model_$corner.sdc]
foreach file [list $model $copy] {
    if {![file readable $file]} {
        puts "views_lib_early: FAIL no $file"
        exit 1
    }
}

# Load the corner alone
foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
}
read_db $::env(GACRUX_ODB)
set design [[ord::get_db_block] getName]
puts "views_lib_early: $design at $corner from $::env(GACRUX_ODB)"

# Add the corner's parasitics
set parasitics [expr {[info exists ::env(GACRUX_PARASITICS)] ? $::env(GACRUX_PARASITICS) : "extracted"}]
if {$parasitics eq "extracted"} {
    read_spef $::env(GACRUX_SPEF)
    puts "views_lib_early: parasitics from $::env(GACRUX_SPEF)"
} elseif {$parasitics eq "placement"} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    puts "views_lib_early: DEVELOPMENT ONLY, parasitics estimated from placement, no SPEF read"
} else {
    puts "views_lib_early: FAIL GACRUX_PARASITICS is $parasitics, not extracted or placement"
    exit 1
}

# Read the constraints the late model was written from
set ::clock_tree_built 1
tee -variable log [list read_sdc $copy]
set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $log]
if {[llength $warnings]} {
    puts "views_lib_early: FAIL [llength $warnings] warnings while reading [file tail $copy]"
    exit 1
}

# Time the block as the late model was written
# write_timing_model sets the derates aside and times the outputs from the
# clocks alone.
unset_timing_derate
set_false_path -from [all_inputs -no_clocks]

# Find the load point in func.sdc
set nominal_load ""
set source [open $::env(GACRUX_SDC_DIR)/func.sdc]
foreach line [split [read $source] "\n"] {
    regexp {^\s*set_load\s+([0-9.]+)\s} $line -> nominal_load
}
close $source
if {$nominal_load eq ""} {
    puts "views_lib_early: FAIL no set_load in func.sdc to give the load point"
    exit 1
}

# Find the clock-to-output tables of the late model
# write_timing_model writes each table's load axis and values on one line
# each, after the arc's related_pin and timing_type, and the scan relies on
# that. Each table is read at the entry nearest the load point.
set channel [open $model]
set lines [split [read $channel] "\n"]
close $channel
set tables {}
set loads {}
set pin ""
set related ""
set launch ""
set table ""
for {set number 0} {$number < [llength $lines]} {incr number} {
    set line [lindex $lines $number]
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin] || [regexp {^\s*timing\s*\(\s*\)} $line]} {
        set related ""
        set launch ""
        set table ""
        continue
    }
    regexp {^\s*related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related
    if {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> type]} {
        set launch [expr {$type eq "rising_edge" ? "rise" : ($type eq "falling_edge" ? "fall" : "")}]
    }
    if {$launch eq ""} continue
    if {[regexp {^\s*cell_(rise|fall)\s*\(} $line -> data_edge]} {
        set table $data_edge
        set axis {}
        continue
    }
    if {$table eq ""} continue
    if {[regexp {^\s*index_1\s*\(\s*"([^"]*)"} $line -> text]} {
        set axis [split [string map {" " ""} $text] ","]
        continue
    }
    if {![regexp {^\s*values\s*\(\s*"([^"]*)"\s*\)\s*;\s*$} $line -> text]} {
        puts "views_lib_early: FAIL $pin cell_$table from $related has no one-line load axis and values at line [expr {$number + 1}]"
        exit 1
    }
    set values [split [string map {" " ""} $text] ","]
    if {![llength $axis] || [llength $axis] != [llength $values]} {
        puts "views_lib_early: FAIL $pin cell_$table from $related has [llength $axis] loads and [llength $values] values"
        exit 1
    }
    set best 0
    for {set i 1} {$i < [llength $axis]} {incr i} {
        if {abs([lindex $axis $i] - $nominal_load) < abs([lindex $axis $best] - $nominal_load)} {
            set best $i
        }
    }
    set load [lindex $axis $best]
    if {[dict exists $loads $pin] && [dict get $loads $pin] != $load} {
        puts "views_lib_early: FAIL $pin tables have different load axes"
        exit 1
    }
    dict set loads $pin $load
    lappend tables [list $number $pin [list $related $launch $table] $values $best]
    set table ""
}
if {![llength $tables]} {
    puts "views_lib_early: FAIL no clock-to-output table in [file tail $model]"
    exit 1
}
puts "views_lib_early: [llength $tables] clock-to-output tables on [dict size $loads] outputs,\
read at the entry nearest $nominal_load fF"

# Load the outputs as the tables are read
# A new load drops the placement estimate or the annotated SPEF of the net, so
# the parasitics are made or read again, and every output net must keep the
# wire it had.
set wires {}
foreach name [dict keys $loads] {
    set net [[[sta::get_port_pin_error port $name] term] net]
    dict set wires $name [$net wire_capacitance [sta::cmd_scene] max]
    set_load -pin_load [dict get $loads $name] [get_ports $name]
}
if {$parasitics eq "placement"} {
    estimate_parasitics -placement
} else {
    read_spef $::env(GACRUX_SPEF)
}
dict for {name wire} $wires {
    set net [[[sta::get_port_pin_error port $name] term] net]
    if {abs([$net wire_capacitance [sta::cmd_scene] max] - $wire) > 1e-18} {
        puts "views_lib_early: FAIL $name lost its wire capacitance when the load was set ([$net wire_capacitance [sta::cmd_scene] max] against $wire F)"
        exit 1
    }
}

# Time the outputs early and late
# Arrivals are kept for each clock port, launching edge and output edge.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [$clock sources] {
        dict set clock_ports [get_name $clock] [get_full_name $source]
    }
}
set arrivals {}
foreach name [dict keys $loads] {
    set pin [sta::get_port_pin_error port $name]
    foreach data_edge {rise fall} {
        foreach end [find_timing_paths -${data_edge}_to $pin -path_delay min_max \
                -group_path_count 1000 -endpoint_path_count 20 -unique_paths_to_endpoint] {
            set tag [[$end path] tag]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } $tag -> clock mark]} {
                puts "views_lib_early: FAIL $name path tag '$tag' not parsed"
                exit 1
            }
            set launch [expr {$mark eq "^" ? "rise" : "fall"}]
            set arrival [expr {([$end data_arrival_time] - [[sta::find_clock $clock] time $launch]) * 1e12}]
            set side [$end min_max]
            set key [list $name [dict get $clock_ports $clock] $launch $data_edge]
            if {![dict exists $arrivals $key $side]
                    || ($side eq "max" ? $arrival > [dict get $arrivals $key $side] : $arrival < [dict get $arrivals $key $side])} {
                dict set arrivals $key $side $arrival
            }
        }
    }
}
puts "views_lib_early: [dict size $loads] outputs timed"

# Move each table onto the block's own arrivals
# write_timing_model builds a clock-to-output table from the output driver's
# own table and leaves out the routed wire between driver and port (16.6 fF
# on res_data[12] in run r13, 45.8 ps at SS). Each late table is therefore
# moved so that its entry at the load point equals the block's latest
# arrival, and each early table so that it equals the earliest. The slope
# over the load axis stays the tool's.
set late_lines $lines
set shifts {}
set corrections {}
foreach entry $tables {
    lassign $entry number pin key values best
    if {![dict exists $arrivals [list $pin {*}$key] min] || ![dict exists $arrivals [list $pin {*}$key] max]} {
        puts "views_lib_early: FAIL the block has no early and late path to $pin from [join $key " "]"
        exit 1
    }
    set sides [dict get $arrivals [list $pin {*}$key]]
    set point [lindex $values $best]
    set correction [expr {[dict get $sides max] - $point}]
    set shift [expr {[dict get $sides min] - $point}]
    set late [join [lmap value $values {format %.5f [expr {$value + $correction}]}] ","]
    lset late_lines $number [regsub {"[^"]*"} [lindex $late_lines $number] "\"$late\""]
    set moved [join [lmap value $values {format %.5f [expr {$value + $shift}]}] ","]
    lset lines $number [regsub {"[^"]*"} [lindex $lines $number] "\"$moved\""]
    dict lappend corrections [regsub {\[\d+\]$} $pin ""] $correction
    dict lappend shifts [regsub {\[\d+\]$} $pin ""] $shift
}

# Write the corrected late model
set first [lsearch -regexp $late_lines {^\s*library\s*\(}]
if {$first < 0} {
    puts "views_lib_early: FAIL no library line in [file tail $model]"
    exit 1
}
set note [list \
    "  /* Written by write_timing_model. Each clock-to-output table is then moved" \
    "     so that its entry nearest $nominal_load fF equals the block's latest" \
    "     arrival for that output, clock edge and output edge, with extracted" \
    "     parasitics, by scripts/views_lib_early.tcl. */"]
set late_lines [linsert $late_lines [expr {$first + 1}] {*}$note]
set sink [open $model w]
puts -nonewline $sink [join $late_lines "\n"]
close $sink
dict for {group values} $corrections {
    puts [format "views_lib_early: %s %d late tables moved by %+.2f to %+.2f ps" $group [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
puts "views_lib_early: rewrote [file tail $model] with the block's latest clock-to-output"

# Rename the library
# The cell keeps its name, so that a parent reads the late model with
# read_liberty -max and this one with -min.
set first [lsearch -regexp $lines {^\s*library\s*\(}]
if {$first < 0 || ![regexp {^\s*library\s*\(\s*"?([^")]+)"?\s*\)} [lindex $lines $first] -> late_name]} {
    puts "views_lib_early: FAIL no library line in [file tail $model]"
    exit 1
}
set early_name ${late_name}_early
set note [list \
    "  /* Early model of $late_name for min analysis, read with read_liberty -min" \
    "     beside $late_name read with -max. Each clock-to-output table is moved" \
    "     so that its entry nearest $nominal_load fF equals the block's earliest" \
    "     arrival for that output, clock edge and output edge. All other groups" \
    "     are as $late_name has them. */"]
set lines [lreplace $lines $first $first "library ($early_name) \{" {*}$note]

# Write the early model
set sink [open $early_model w]
puts -nonewline $sink [join $lines "\n"]
close $sink
dict for {group values} $shifts {
    puts [format "views_lib_early: %s %d tables moved by %+.2f to %+.2f ps" $group [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
puts "views_lib_early: wrote [file tail $early_model], library $early_name, cell $design"
