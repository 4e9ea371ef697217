# SLVT share of the instances that carry logic

# Count standard cells by threshold flavour
# The flavour is the last field of an ASAP7 cell name (_L, _R or _SL). Macros
# and cells of no flavour are not instances of the library and are left out.
# Physical-only cells are left out too: a master whose every pin is a supply
# pin (the fill and decap cells, class CORE SPACER, and the tap cells, class
# CORE WELLTAP) carries no logic, and the flow inserts as many as the free
# area holds, in every flavour. The share is taken over the cells that the
# netlist for simulation and timing holds.
read_db $::env(GACRUX_ODB)
set limit [expr {[info exists ::env(GACRUX_SLVT_LIMIT)] ? $::env(GACRUX_SLVT_LIMIT) : 25.0}]
set counts [dict create L 0 R 0 SL 0]
set physical [dict create]
set physical_masters [dict create]
proc physical_only {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            return 0
        }
    }
    return 1
}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} continue
    if {![dict exists $physical_masters $name]} {
        dict set physical_masters $name [physical_only $master]
    }
    if {[dict get $physical_masters $name]} {
        dict incr physical [$master getType]
    } else {
        dict incr counts $flavour
    }
}
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
if {$total == 0} {
    puts "check_vt: FAIL no logic cells of the library found in $::env(GACRUX_ODB)"
    exit 1
}

# Compare the SLVT share with its limit
set share [expr {100.0 * [dict get $counts SL] / $total}]
set left_out 0
set kinds {}
foreach {type count} [dict get $physical] {
    incr left_out $count
    lappend kinds "$type $count"
}
puts [format "check_vt: %d logic instances, LVT %d, RVT %d, SLVT %d (%.2f%%); %d physical-only left out%s" \
    $total [dict get $counts L] [dict get $counts R] [dict get $counts SL] $share $left_out \
    [expr {$left_out ? " ([join $kinds {, }])" : ""}]]
if {$share > $limit} {
    puts [format "check_vt: FAIL SLVT share %.2f%% over %.2f%%" $share $limit]
    exit 1
}
puts [format "check_vt: pass (limit %.2f%%)" $limit]
