# Routed-database extraction ahead of the ECO's hold repair

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_eco_route.odb 5_2_eco_route.sdc

# Extract with the platform's cut resistances, as flow/eco_extract.tcl does
# The database is not written back, since the extractor re-encodes its wires.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[[ord::get_db] getTech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_eco_route.spef
