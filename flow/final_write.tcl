# Final database, DEF and netlist

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
source $::env(FLOW_SCRIPTS)/final_pre.tcl
set_propagated_clock [all_clocks]
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_final.odb

# Drop the routing blockages for the DEF
# The stock final report deletes every obstruction and stops on the system
# ones (ODB-1111), so only the project's own are deleted here.
set deleted 0
foreach obstruction [[ord::get_db_block] getObstructions] {
    if {[$obstruction isSystemReserved]} continue
    odb::dbObstruction_destroy $obstruction
    incr deleted
}
puts "final_write: deleted $deleted routing obstructions"

# Write the DEF and the netlist
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
