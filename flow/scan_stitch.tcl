# Scan chain stitching by placement

source $::env(FLOW_SCRIPTS)/reset_copies.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Chains per clock domain
# Bit n of scan_in and scan_out is chain n. Chains 0 to 21 shift on clk and
# 22 and 23 on fclk, which keeps every chain at 1,000 flops or fewer.
set chain_base {clk 0 fclk 22}
set chain_count {clk 22 fclk 2}
set chain_limit 1000

# Find the clock port behind a clock pin
# Clock gates are followed through to their own clock input. Nothing else may
# stand on a clock net before the tree is built.
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm CLK] getNet]
    }
    return ""
}

# Remove a net left without loads, and its drivers with it
proc prune_net {net} {
    if {[llength [$net getBTerms]] > 0} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} return
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            prune_net $input
        }
    }
}

# Put a buffer at a scan port
# It stands just inside the core beside the pin. For an input the new net
# on the buffer's output is returned; for an output the port is connected to
# the buffer, whose input is left for the chain's last flop.
proc port_buffer {port direction index} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set pin [[lindex [$port getBPins] 0] getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {max([$core xMin], min([$core xMax] - $dbu, [$pin xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - 2 * $dbu, [$pin yMin]))}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_${direction}_buffer_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block scan_${direction}_buffered_$index]
    if {$direction eq "in"} {
        set port_net [$port getNet]
        if {$port_net eq "NULL"} {
            set port_net [odb::dbNet_create $block scan_in_port_$index]
            $port connect $port_net
        }
        foreach iterm [$port_net getITerms] {
            set output [[$iterm getInst] findITerm Y]
            if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                prune_net [$output getNet]
            }
        }
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm Y] connect $net
    } else {
        [$buffer findITerm Y] connect $net
        $port connect $net
    }
    return $net
}

# Sort the scan flops by domain
set domains {clk {} fclk {}}
foreach inst [$block getInsts] {
    if {![string match SDFHx1_ASAP7_75t_* [[$inst getMaster] getName]]} continue
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $domains $root]} {
        error "scan_stitch: [$inst getName] is clocked from '$root', not clk or fclk"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $root [list $inst $x $y]
}

# Remove the scan ties
# scan_swap tied SE and SI low until now.
set ties 0
foreach inst [$block getInsts] {
    if {[string match scan_tie_cell_* [$inst getName]]} {
        set net [[$inst findITerm L] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr ties
    }
}
puts "scan_stitch: removed $ties scan tie cells"

# Connect the shift enable
set enable [[$block findBTerm scan_en] getNet]

# Order one domain into chains
# The flops are cut into vertical strips of equal count, one a chain. Each
# chain runs south through the west half of its strip and back north through
# the east half, so that both of its ends lie near the scan pins on the north
# edge.
proc order_chains {flops count} {
    set flops [lsort -integer -index 1 $flops]
    set total [llength $flops]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set strip [lrange $flops $first $last]
        set half [expr {[llength $strip] / 2}]
        set down [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
        set up [lsort -integer -increasing -index 2 [lrange $strip $half end]]
        lappend chains [concat $down $up]
    }
    return $chains
}

# Find a synchronizer's second stage
# Only me_sync has registers named stage, and synthesis numbers the bits of
# all its stages in one index. A first stage is one whose QN reaches the D
# of another stage register of the same instance through inverters or
# buffers.
proc sync_prefix {inst} {
    if {[regexp {^(.*\.)?(u_[a-z_]+)\.stage\\?\[} [$inst getName] whole parent name]} {
        return "$parent$name"
    }
    return ""
}

proc next_stage {inst} {
    set queue [list [[$inst findITerm QN] getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
                return $load
            }
            if {[regexp {^(BUF|INV|HB)} $master]} {
                foreach term [$load getITerms] {
                    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                        lappend queue [$term getNet]
                    }
                }
            }
        }
    }
    return ""
}

proc second_stage {inst} {
    set prefix [sync_prefix $inst]
    if {$prefix eq ""} {
        return ""
    }
    set next [next_stage $inst]
    if {$next ne "" && [sync_prefix $next] eq $prefix} {
        return $next
    }
    return ""
}

# Follow each first stage by its own second stage
# A first stage may then drive only the next flop, through its D and SI,
# and never a port or an unrelated flop.
proc pair_stages {chains} {
    set moves 0
    foreach first_entry [concat {*}$chains] {
        set first [lindex $first_entry 0]
        set second [second_stage $first]
        if {$second eq ""} continue
        set from -1
        for {set c 0} {$c < [llength $chains]} {incr c} {
            set position [lsearch -exact -index 0 [lindex $chains $c] $second]
            if {$position >= 0} {
                set from $c
                break
            }
        }
        if {$from < 0} {
            error "scan_stitch: [$second getName] is not a scan flop of this domain"
        }
        set entry [lindex $chains $from $position]
        lset chains $from [lreplace [lindex $chains $from] $position $position]
        for {set c 0} {$c < [llength $chains]} {incr c} {
            set position [lsearch -exact -index 0 [lindex $chains $c] $first]
            if {$position >= 0} {
                lset chains $c [linsert [lindex $chains $c] [expr {$position + 1}] $entry]
                break
            }
        }
        incr moves
    }
    puts "scan_stitch: $moves synchronizer second stages placed after their first stages"
    return $chains
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
foreach domain {clk fclk} {
    set chains [pair_stages [order_chains [dict get $domains $domain] [dict get $chain_count $domain]]]
    set index [dict get $chain_base $domain]
    foreach chain $chains {
        set length [llength $chain]
        if {$length > $chain_limit || $length == 0} {
            error "scan_stitch: chain $index holds $length flops"
        }

        # Drive the first flop from its scan input through a port buffer
        set port [$block findBTerm "scan_in\[$index\]"]
        set previous [port_buffer $port in $index]
        foreach entry $chain {
            set inst [lindex $entry 0]
            [$inst findITerm SE] connect $enable
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_net_[$inst getName]"]
                [$inst findITerm QN] connect $previous
            }
        }

        # Move the scan output from its constant driver to the last flop
        set port [$block findBTerm "scan_out\[$index\]"]
        set old_net [$port getNet]
        $port disconnect
        prune_net $old_net
        set buffered [port_buffer $port out $index]
        [[$block findInst scan_out_buffer_$index] findITerm A] connect $previous

        puts $report "chain $index $domain $length [[lindex $chain 0 0] getName] [[lindex $chain end 0] getName]"
        puts "scan_stitch: chain $index on $domain, $length flops"
        incr index
    }
}
close $report

source $::env(FLOW_SCRIPTS)/supplies.tcl
