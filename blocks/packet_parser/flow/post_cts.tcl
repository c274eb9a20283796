# =============================================================================
# post_cts.tcl
# Constraints and timing repair after the clock tree
# =============================================================================

# The port budgets follow the built tree, so the SDC is read again here before
# setup and hold are repaired (SKIP_CTS_REPAIR_TIMING = 1).
set ::clock_tree_built 1
source $::env(PACKET_PARSER_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
