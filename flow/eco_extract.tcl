# Extraction of the routed database for the ECO

# Extract in a session that writes no database, because extraction rewrites
# the routed wires
source $::env(SCRIPTS_DIR)/util.tcl
log_cmd read_db $::env(DMU_BUILD_DIR)/routed.odb
define_process_corner -ext_model_index 0 X
log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
log_cmd write_spef $::env(RESULTS_DIR)/eco_routed.spef
