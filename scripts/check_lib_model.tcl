# Timing models against the block

set corner $::env(GACRUX_CORNER)
set views $::env(GACRUX_VIEWS)
set model $::env(GACRUX_MODEL)
set early_model [expr {[info exists ::env(GACRUX_EARLY_MODEL)] ? $::env(GACRUX_EARLY_MODEL) : ""}]
set parasitics [expr {[info exists ::env(GACRUX_PARASITICS)] ? $::env(GACRUX_PARASITICS) : "extracted"}]
set copy [file join $views work func_model_$corner.sdc]

# Check that the models' sources exist
if {$early_model eq ""} {
    puts "check_lib_model: fail (GACRUX_EARLY_MODEL is not set)"
    exit 1
}
set needed [list $model $early_model $copy]
if {$parasitics eq "extracted"} {
    lappend needed $::env(GACRUX_SPEF)
}
foreach file $needed {
    if {![file readable $file]} {
        puts "check_lib_model: fail (no $file)"
        exit 1
    }
}

# Load the corner alone
foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
}
read_db $::env(GACRUX_ODB)
set design [[ord::get_db_block] getName]
puts "check_lib_model: $design at $corner from $::env(GACRUX_ODB)"
puts "check_lib_model: late model $model"
puts "check_lib_model: early model $early_model"

# Add the parasitics
if {$parasitics eq "extracted"} {
    read_spef $::env(GACRUX_SPEF)
    puts "check_lib_model: parasitics from $::env(GACRUX_SPEF)"
} elseif {$parasitics eq "placement"} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    puts "check_lib_model: DEVELOPMENT ONLY, parasitics estimated from placement, no SPEF read"
} else {
    puts "check_lib_model: fail (GACRUX_PARASITICS is $parasitics, not extracted or placement)"
    exit 1
}

# Read the constraints the model was written from
set ::clock_tree_built 1
tee -variable log [list read_sdc $copy]
set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $log]
if {[llength $warnings]} {
    puts "check_lib_model: fail ([llength $warnings] warnings while reading [file tail $copy])"
    exit 1
}
puts "check_lib_model: constraints from $copy"

# Time the block as the model is written
# write_timing_model sets the derates aside, so they are removed here too.
# The clock uncertainty is the parent's own and enters no figure below.
unset_timing_derate

# Set the tolerances
# The model keeps five decimals and builds its clock-to-output tables from the
# output driver's own table, so a faithful model differs by interpolation
# only. 2 ps is a quarter of the 8 ps hold uncertainty, and 1% allows for
# interpolation on long clock-to-output arcs. 0.1 fF is a fifth of one flop's
# clock pin, so a lost or extra sink shows.
set time_floor 2.0
set time_share 0.01
set cap_floor 0.1
set cap_share 0.01
puts "check_lib_model: tolerance $time_floor ps or [expr {100 * $time_share}]% for times,\
$cap_floor fF or [expr {100 * $cap_share}]% for capacitance, whichever is larger"

# Parse groups and attributes
# A group is {group NAME ARGUMENTS BODY}, a simple attribute {attribute NAME
# VALUE} and a complex one {complex NAME ARGUMENTS}. The tool ends the cell's
# area without a semicolon, so a semicolon after a value is optional.
proc parse_body {tokens indexName depth} {
    upvar $indexName index
    set body {}
    set count [llength $tokens]
    while {$index < $count} {
        set name [lindex $tokens $index]
        incr index
        if {$name eq "\}"} {
            if {$depth == 0} {
                error "unmatched \} at token $index"
            }
            return $body
        }
        if {[regexp {^[{}():;,]$} $name]} {
            error "'$name' where a name is expected at token $index"
        }
        set next [lindex $tokens $index]
        incr index
        if {$next eq ":"} {
            set value [lindex $tokens $index]
            incr index
            if {$value eq "" || [regexp {^[{}():;,]$} $value]} {
                error "no value for $name"
            }
            if {[lindex $tokens $index] eq ";"} {
                incr index
            }
            lappend body [list attribute $name [string trim $value "\""]]
        } elseif {$next eq "("} {
            set arguments {}
            while {[set token [lindex $tokens $index]] ne ")"} {
                if {$index >= $count} {
                    error "unclosed ( after $name"
                }
                if {$token ne ","} {
                    lappend arguments [string trim $token "\""]
                }
                incr index
            }
            incr index
            if {[lindex $tokens $index] eq "\{"} {
                incr index
                lappend body [list group $name $arguments [parse_body $tokens index [expr {$depth + 1}]]]
            } else {
                if {[lindex $tokens $index] eq ";"} {
                    incr index
                }
                lappend body [list complex $name $arguments]
            }
        } else {
            error "'$next' after $name"
        }
    }
    if {$depth > 0} {
        error "the file ends inside a group"
    }
    return $body
}

proc groups {body name} {
    set found {}
    foreach item $body {
        if {[lindex $item 0] eq "group" && [lindex $item 1] eq $name} {
            lappend found $item
        }
    }
    return $found
}

proc value {body name} {
    foreach item $body {
        if {[lindex $item 0] eq "attribute" && [lindex $item 1] eq $name} {
            return [lindex $item 2]
        }
    }
    return ""
}

proc complex {body name} {
    foreach item $body {
        if {[lindex $item 0] eq "complex" && [lindex $item 1] eq $name} {
            return [lindex $item 2]
        }
    }
    return ""
}

proc numbers {text} {
    set result {}
    foreach word [split $text ", "] {
        if {$word eq ""} continue
        if {![string is double -strict $word]} {
            error "'$word' is not a number"
        }
        lappend result $word
    }
    return $result
}

# Read one table at the index point
# Check tables must be scalars. Delay tables may have one axis, the output
# load, and are read at the entry nearest the load given in load_point.
proc table_value {group load_point templates} {
    lassign $group kind name arguments body
    set template [lindex $arguments 0]
    set values [numbers [join [complex $body values] ","]]
    if {$template eq "scalar"} {
        if {[llength $values] != 1} {
            error "$name scalar with [llength $values] values"
        }
        return [list {} [lindex $values 0]]
    }
    if {![dict exists $templates $template]} {
        error "$name uses the unknown template $template"
    }
    set template_body [dict get $templates $template]
    if {[value $template_body variable_1] ne "total_output_net_capacitance" || [value $template_body variable_2] ne ""} {
        error "$name is not a table of output load alone"
    }
    set axis [complex $body index_1]
    if {$axis eq ""} {
        set axis [complex $template_body index_1]
    }
    set axis [numbers [join $axis ","]]
    if {[llength $axis] != [llength $values] || ![llength $axis]} {
        error "$name has [llength $axis] loads and [llength $values] values"
    }
    if {$load_point eq ""} {
        error "$name has a load axis where a scalar is expected"
    }
    set best 0
    for {set i 1} {$i < [llength $axis]} {incr i} {
        if {abs([lindex $axis $i] - $load_point) < abs([lindex $axis $best] - $load_point)} {
            set best $i
        }
    }
    return [list [lindex $axis $best] [lindex $values $best]]
}

# Find the load point in func.sdc
set nominal_load ""
set source [open $::env(GACRUX_SDC_DIR)/func.sdc]
foreach line [split [read $source] "\n"] {
    regexp {^\s*set_load\s+([0-9.]+)\s} $line -> nominal_load
}
close $source
if {$nominal_load eq ""} {
    puts "check_lib_model: fail (no set_load in func.sdc to give the load point)"
    exit 1
}
puts "check_lib_model: clock-to-output read at the table entry nearest $nominal_load fF, the load in func.sdc;\
checks are scalars and the inputs have no driving cell in the copy, so their transition is zero on both sides"

# Read one model
# The result holds the library name, the pins, the arcs and the load of each
# output's tables. Check arcs give {check clock_pin edge data_edge} and
# clock-to-output arcs {output clock_pin edge output_edge}, each with its
# value. The clock tree arcs carry the insertion delay for reports and are
# left out. A model that can't be read ends the check.
proc read_model {file} {
    global design nominal_load failures

    # Tokenize
    set channel [open $file]
    set text [read $channel]
    close $channel
    regsub -all {/\*.*?\*/} $text " " text
    regsub -all {\\\n} $text " " text
    set tokens [regexp -all -inline {"[^"]*"|[{}():;,]|[^\s{}():;,"]+} $text]
    set index 0
    if {[catch {parse_body $tokens index 0} top]} {
        puts "check_lib_model: fail ([file tail $file] not parsed: $top)"
        exit 1
    }

    # Find the cell and check the units
    set library [lindex [groups $top library] 0]
    set library_body [lindex $library 3]
    set cell [lindex [groups $library_body cell] 0]
    if {$cell eq "" || [lindex $cell 2 0] ne $design} {
        puts "check_lib_model: fail (no cell $design in [file tail $file])"
        exit 1
    }
    if {[value $library_body time_unit] ne "1ps" || [complex $library_body capacitive_load_unit] ne {1 fF}} {
        puts "check_lib_model: fail (units of [file tail $file] are [value $library_body time_unit] and\
            [complex $library_body capacitive_load_unit], not 1ps and 1 fF)"
        exit 1
    }
    set templates {}
    foreach template [groups $library_body lu_table_template] {
        dict set templates [lindex $template 2 0] [lindex $template 3]
    }

    # Collect the pins
    # Bus members sit one level down, inside their bus group.
    set cell_body [lindex $cell 3]
    set pins {}
    foreach pin [concat [groups $cell_body pin] {*}[lmap bus [groups $cell_body bus] {groups [lindex $bus 3] pin}]] {
        dict set pins [lindex $pin 2 0] [lindex $pin 3]
    }
    puts "check_lib_model: [file tail $file], library [lindex $library 2 0], [dict size $pins] pins read"

    # Read the arcs
    set arcs {}
    set loads {}
    foreach {pin body} $pins {
        foreach timing [groups $body timing] {
            set timing_body [lindex $timing 3]
            set type [value $timing_body timing_type]
            set related [value $timing_body related_pin]
            if {$type in {min_clock_tree_path max_clock_tree_path}} continue
            if {![regexp {^(setup|hold)_(rising|falling)$|^(rising|falling)_edge$} $type -> check check_edge launch_edge]} {
                lappend failures "$pin has a $type arc from $related in [file tail $file], which this check does not compare"
                continue
            }
            if {$check ne ""} {
                set edge [expr {$check_edge eq "rising" ? "rise" : "fall"}]
                set tables {rise_constraint rise fall_constraint fall}
                set load_point ""
            } else {
                set check output
                set edge [expr {$launch_edge eq "rising" ? "rise" : "fall"}]
                set tables {cell_rise rise cell_fall fall}
                set load_point $nominal_load
            }
            foreach {table data_edge} $tables {
                set found [groups $timing_body $table]
                if {![llength $found]} continue
                if {[catch {table_value [lindex $found 0] $load_point $templates} entry]} {
                    lappend failures "$pin $type from $related in [file tail $file]: $entry"
                    continue
                }
                lassign $entry load figure
                dict set arcs $pin [list $check $related $edge $data_edge] $figure
                if {$load ne ""} {
                    if {[dict exists $loads $pin] && [dict get $loads $pin] != $load} {
                        lappend failures "$pin tables have different load axes in [file tail $file]"
                    }
                    dict set loads $pin $load
                }
            }
        }
    }
    return [dict create library [lindex $library 2 0] pins $pins arcs $arcs loads $loads]
}

# Drop the clock-to-output delay tables
# What is left of a pin must be the same in both models.
proc without_delays {body {edge_arc 0}} {
    set kept {}
    foreach item $body {
        lassign $item kind name arguments inner
        if {$kind eq "group"} {
            if {$edge_arc && $name in {cell_rise cell_fall}} continue
            set inner_edge_arc [expr {$name eq "timing" && [value $inner timing_type] in {rising_edge falling_edge}}]
            set item [list group $name $arguments [without_delays $inner $inner_edge_arc]]
        }
        lappend kept $item
    }
    return $kept
}

# Read both models
set failures {}
set late [read_model $model]
set early [read_model $early_model]
set model_pins [dict get $late pins]
set model_arcs [dict get $late arcs]
set model_loads [dict get $late loads]
set early_arcs [dict get $early arcs]

# Hold the early model to the late one outside its delay tables
# OpenSTA warns on a second library of the same name, and it ignores a -min
# library without a cell of the linked name in silence, so the library names
# must differ and the cell names agree.
if {[dict get $early library] eq [dict get $late library]} {
    lappend failures "both models are library [dict get $late library]"
}
if {[lsort [dict keys [dict get $early pins]]] ne [lsort [dict keys $model_pins]]} {
    lappend failures "the early model's pins are not the late model's"
}
set differing {}
dict for {pin body} $model_pins {
    if {[dict exists $early pins $pin] && [without_delays [dict get $early pins $pin]] ne [without_delays $body]} {
        lappend differing $pin
    }
}
if {[llength $differing]} {
    lappend failures "pins that differ between the models outside the clock-to-output tables ([llength $differing]): [join [lrange $differing 0 9] " "]"
}
if {[dict get $early loads] ne $model_loads} {
    lappend failures "the models' clock-to-output tables have different load axes"
}
if {[lsort [dict keys $early_arcs]] ne [lsort [dict keys $model_arcs]]} {
    lappend failures "the early model's arcs are not on the late model's pins"
}
dict for {pin arcs} $model_arcs {
    if {[dict exists $early_arcs $pin] && [lsort [dict keys [dict get $early_arcs $pin]]] ne [lsort [dict keys $arcs]]} {
        lappend failures "$pin has other arcs in the early model than in the late one"
    }
}
puts "check_lib_model: early model compared with the late model outside its clock-to-output tables"

# Match the pins
# The model also has the supply ports, as pins without arcs.
set supplies {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supplies [$bterm getName]
    }
}
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [$clock sources] {
        dict set clock_ports [get_name $clock] [get_full_name $source]
    }
}
set inputs {}
set outputs {}
foreach port [all_inputs] {
    lappend inputs [get_full_name $port]
}
foreach port [all_outputs] {
    lappend outputs [get_full_name $port]
}
foreach name [concat $inputs $outputs] {
    if {![dict exists $model_pins $name]} {
        lappend failures "$name is missing from the model"
    }
}
foreach name [dict keys $model_pins] {
    if {$name in $supplies && ![llength [groups [dict get $model_pins $name] timing]]} continue
    if {$name ni $inputs && $name ni $outputs} {
        lappend failures "$name is in the model but not a signal port of the block"
    }
}
puts "check_lib_model: [llength $inputs] inputs and [llength $outputs] outputs of the block,\
supplies [join $supplies " "]"

# Record one comparison
# Each figure is kept per class with its difference, so the worst of each
# class can be printed and every miss listed.
set compared {}
proc compare {class item block_figure model_figure floor share unit} {
    global compared failures
    set difference [expr {$model_figure - $block_figure}]
    set allowed [expr {max($floor, $share * abs($block_figure))}]
    dict lappend compared $class [list $difference $item]
    if {abs($difference) > $allowed} {
        lappend failures [format "%s %s: model %.2f, block %.2f, difference %+.2f %s over %.2f" \
            $class $item $model_figure $block_figure $difference $unit $allowed]
    }
}

# Compare the checks of every input
# The block's required time after the capturing edge is its capture latency
# less the setup time, or plus the hold time. The setup constraint is the
# data delay from the port less that time, and the hold constraint that time
# less the data delay. The worst path end of each clock edge counts, as in the
# model.
set untimed {}
set extra {}
set clock_sources [dict values $clock_ports]
set done 0
foreach name $inputs {
    if {[incr done] % 50 == 0} {
        puts "check_lib_model: $done of [llength $inputs] inputs timed"
    }
    if {$name in $clock_sources} continue
    set pin [sta::get_port_pin_error port $name]
    set figures {}
    foreach data_edge {rise fall} {
        foreach end [find_timing_paths -${data_edge}_from $pin -path_delay min_max \
                -group_path_count 1000 -endpoint_path_count 1] {
            set edge [$end target_clk_edge]
            if {$edge eq "NULL" || [$end is_output_delay]} continue
            set path [$end path]
            set delay [expr {[$end data_arrival_time] - [[$path start_path] arrival]}]
            if {[$end min_max] eq "max"} {
                set check setup
                set required [expr {[$end target_clk_delay] - [$end margin]}]
                set figure [expr {($delay - $required) * 1e12}]
            } else {
                set check hold
                set required [expr {[$end target_clk_delay] + [$end margin]}]
                set figure [expr {($required - $delay) * 1e12}]
            }
            set clock [get_name [$edge clock]]
            set key [list $check [dict get $clock_ports $clock] [expr {[$edge transition] eq "^" ? "rise" : "fall"}] $data_edge]
            if {![dict exists $figures $key] || $figure > [dict get $figures $key]} {
                dict set figures $key $figure
            }
        }
    }
    set arcs [expr {[dict exists $model_arcs $name] ? [dict get $model_arcs $name] : {}}]
    if {![dict size $figures] && ![dict size $arcs]} {
        lappend untimed $name
        continue
    }
    dict for {key figure} $figures {
        if {![dict exists $arcs $key]} {
            lappend failures "$name has no [join $key " "] arc in the model"
            continue
        }
        compare [lindex $key 0] "$name [join [lrange $key 1 end] " "]" $figure [dict get $arcs $key] \
            $time_floor $time_share ps
    }

    # List the checks that the block does not have
    # An extra check only adds a requirement at the parent, so it is listed
    # and does not fail. The reset inputs get hold checks against the other
    # clock this way, because write_timing_model launches every input from no
    # clock, which the hold false paths between clk and fclk do not reach.
    dict for {key figure} $arcs {
        if {![dict exists $figures $key]} {
            lappend extra "$name [join $key " "]"
        }
    }
}
puts "check_lib_model: input checks compared"
if {[llength $extra]} {
    puts "check_lib_model: [llength $extra] checks in the model that the block does not time: [join $extra ", "]"
}

# Compare the clock pins' capacitance
foreach {clock name} $clock_ports {
    set net [[[sta::get_port_pin_error port $name] term] net]
    set block_cap [expr {[$net capacitance [sta::cmd_scene] max] * 1e15}]
    if {![dict exists $model_pins $name]} continue
    set model_cap [value [dict get $model_pins $name] capacitance]
    if {![string is double -strict $model_cap]} {
        lappend failures "$name has no capacitance in the model"
        continue
    }
    compare "clock pin capacitance" $name $block_cap $model_cap $cap_floor $cap_share fF
}

# Time the outputs at the load point
# The latest arrival is held to the late model and the earliest to the early
# one. Paths from the data inputs are cut, so that only paths launched by a
# clock reach the outputs, as in the models. Each output gets the load of the
# table entry that its arcs are read at, as a pin load beside its own wire. A
# new load drops the placement estimate or the annotated SPEF of the net, so
# the parasitics are made or read again, and every output net must keep the
# wire it had.
set_false_path -from [all_inputs -no_clocks]
set wires {}
foreach name $outputs {
    set net [[[sta::get_port_pin_error port $name] term] net]
    dict set wires $name [$net wire_capacitance [sta::cmd_scene] max]
}
dict for {name load} $model_loads {
    if {$name in $outputs} {
        set_load -pin_load $load [get_ports $name]
    }
}
if {$parasitics eq "placement"} {
    estimate_parasitics -placement
} else {
    read_spef $::env(GACRUX_SPEF)
}
foreach name $outputs {
    set net [[[sta::get_port_pin_error port $name] term] net]
    if {abs([$net wire_capacitance [sta::cmd_scene] max] - [dict get $wires $name]) > 1e-18} {
        lappend failures "$name lost its wire capacitance when the load was set"
    }
}
set done 0
foreach name $outputs {
    if {[incr done] % 50 == 0} {
        puts "check_lib_model: $done of [llength $outputs] outputs timed"
    }
    set pin [sta::get_port_pin_error port $name]
    set figures {}
    foreach data_edge {rise fall} {
        foreach end [find_timing_paths -${data_edge}_to $pin -path_delay min_max \
                -group_path_count 1000 -endpoint_path_count 20 -unique_paths_to_endpoint] {
            set tag [[$end path] tag]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } $tag -> clock mark]} {
                lappend failures "$name: path tag '$tag' not parsed"
                continue
            }
            set launch [expr {$mark eq "^" ? "rise" : "fall"}]
            set figure [expr {([$end data_arrival_time] - [[sta::find_clock $clock] time $launch]) * 1e12}]
            set side [$end min_max]
            set key [list [dict get $clock_ports $clock] $launch $data_edge]
            if {![dict exists $figures $key $side] || ($side eq "max" ? $figure > [dict get $figures $key $side] : $figure < [dict get $figures $key $side])} {
                dict set figures $key $side $figure
            }
        }
    }
    set arcs [expr {[dict exists $model_arcs $name] ? [dict get $model_arcs $name] : {}}]
    if {![dict size $figures] && ![dict size $arcs]} {
        lappend untimed $name
        continue
    }
    dict for {key sides} $figures {
        set arc [list output {*}$key]
        if {![dict exists $arcs $arc]} {
            lappend failures "$name has no clock-to-output arc from [join $key " "] in the model"
            continue
        }
        foreach {side class models} [list max late $model_arcs min early $early_arcs] {
            if {![dict exists $sides $side]} {
                lappend failures "$name has no $side path from [join $key " "] in the block"
                continue
            }
            if {![dict exists $models $name $arc]} {
                lappend failures "$name has no clock-to-output arc from [join $key " "] in the $class model"
                continue
            }
            compare "$class clock-to-output" "$name [join $key " "]" [dict get $sides $side] [dict get $models $name $arc] \
                $time_floor $time_share ps
        }
    }
    dict for {arc figure} $arcs {
        if {![dict exists $figures [lrange $arc 1 end]]} {
            lappend failures "$name has a [join $arc " "] arc that the block does not time"
        }
    }
}
puts "check_lib_model: outputs compared"
if {[llength $untimed]} {
    puts "check_lib_model: [llength $untimed] ports untimed in the block and without arcs in the model: [join [lrange $untimed 0 9] " "]"
}

# Report the worst of each class
foreach class {setup hold "late clock-to-output" "early clock-to-output" "clock pin capacitance"} {
    if {![dict exists $compared $class]} {
        lappend failures "no $class figure was compared"
        continue
    }
    set worst [lindex [lsort -real -decreasing -index 0 [lmap entry [dict get $compared $class] {
        list [expr {abs([lindex $entry 0])}] {*}$entry
    }]] 0]
    set unit [expr {$class eq "clock pin capacitance" ? "fF" : "ps"}]
    puts [format "check_lib_model: %s %d figures, worst difference %+.2f %s at %s" \
        $class [llength [dict get $compared $class]] [lindex $worst 1] $unit [lindex $worst 2]]
}

# Report the verdict
foreach message [lrange $failures 0 19] {
    puts "check_lib_model: $message"
}
if {[llength $failures]} {
    puts "check_lib_model: fail ([llength $failures] faults)"
    exit 1
}
puts "check_lib_model: pass"
