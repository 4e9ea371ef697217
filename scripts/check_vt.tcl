# SLVT share of instances

# Count standard cells by threshold flavour
# The flavour is the last field of an ASAP7 cell name (_L, _R or _SL). Macros
# and cells of no flavour are not instances of the library and are left out.
read_db $::env(GACRUX_ODB)
set limit [expr {[info exists ::env(GACRUX_SLVT_LIMIT)] ? $::env(GACRUX_SLVT_LIMIT) : 25.0}]
set counts [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
        dict incr counts $flavour
    }
}
set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
if {$total == 0} {
    puts "check_vt: FAIL no library cells found in $::env(GACRUX_ODB)"
    exit 1
}

# Compare the SLVT share with its limit
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "check_vt: %d instances, LVT %d, RVT %d, SLVT %d (%.2f%%)" $total \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL] $share]
if {$share > $limit} {
    puts [format "check_vt: FAIL SLVT share %.2f%% over %.2f%%" $share $limit]
    exit 1
}
puts [format "check_vt: pass (limit %.2f%%)" $limit]
