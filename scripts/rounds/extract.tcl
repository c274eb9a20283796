# =============================================================================
# extract.tcl — nominal parasitics of a round's input
# =============================================================================

# Extraction rewrites the signal wires in memory and drops the router's
# min-area patches, so it runs in a session that writes no database.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ROUND_IN) 5_route.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(ROUND_SPEF)
