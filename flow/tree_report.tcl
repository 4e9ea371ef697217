# Clock tree report at the typical corner

# Load the typical libraries and the tree
foreach lib [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
read_db $::env(GACRUX_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M6
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(GACRUX_FLOW_SDC)
estimate_parasitics -placement

# Report the clock-pin slew
# Sign-off holds every register and SRAM clock pin to 60 ps at the typical
# corner. These are placement estimates, so trials are compared here before
# routing.
set limit 60.0
set worst 0.0
set worst_pin ""
set over 0
set pins [sta::all_registers -clock_pins]
foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit} {
        incr over
    }
}
if {![llength $pins]} {
    error "tree_report: no register clock pins"
}
puts [format "tree_report: worst clock-pin slew at TT %.1f ps at %s, %d of %d pins over %.0f ps" \
    $worst $worst_pin $over [llength $pins] $limit]
