# Timing repair after the clock tree

# Read the constraints again
# Port budgets count from the mean clock arrival, which exists only once the
# tree is built, so the SDC is sourced again with clock_tree_built set.
set ::clock_tree_built 1
read_sdc $::env(GACRUX_FUNC_SDC)
estimate_parasitics -placement

# Repair and legalize
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
report_worst_slack -max
report_worst_slack -min
