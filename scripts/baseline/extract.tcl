# =============================================================================
# extract.tcl — parasitics of the strapped block for the repair round
# =============================================================================

# Extraction rewrites every signal wire in memory and drops the router's
# min-area patches, so it runs in a session that writes no database.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] shapes.tcl]
set stem [setting BASELINE_EXTRACT_STEM baseline_edit]
load_design $stem.odb baseline_in.sdc

set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$stem.spef
read_spef $::env(RESULTS_DIR)/$stem.spef

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
