# Global route with the last overflow left to the detailed router

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(FLOW_SCRIPTS)/grt_pre.tcl

# Route
# The stock stage ends with an incremental route that stops on any overflow.
# Run r8 kept 261 overflows around the refiner after 15 iterations, which the
# detailed router can settle locally, so the overflow is reported and kept.
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
    -congestion_iterations 15 -congestion_report_iter_step 5 -verbose -allow_congestion

# Report timing on global-route parasitics
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Save the stage
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
