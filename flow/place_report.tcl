# Placed timing and congestion

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(GACRUX_ODB)
read_sdc $::env(GACRUX_FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Slack by clock at the slow corner
foreach clock {clk fclk} {
    set paths [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 100000 -corner slow]
    set worst 0.0
    set total 0.0
    set failing 0
    foreach path $paths {
        set slack [get_property $path slack]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
        set worst [expr {min($worst, $slack)}]
    }
    puts [format "place_report: %s slow WNS %.1f ps TNS %.1f ps over %d endpoints" $clock $worst $total $failing]
}
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -corner fast -group_path_count 1

# Global route for congestion
# A few congestion iterations are enough to locate the hot spots, and the
# full 50 take far longer than the placement itself.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -allow_congestion -congestion_iterations 3 -congestion_report_file $::env(GACRUX_CONGESTION_REPORT) -verbose
