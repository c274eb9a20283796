# =============================================================================
# check.tcl — slack of one mode at one corner after the rounds
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

# Timed as in a round: one corner, the signoff SDC in the mode, the tree
# built and the extraction scaled to the corner
set stem $::env(ROUND_STEM)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(ROUND_MODE)
load_design $::env(ROUND_IN) round.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/$::env(ROUND_SPEF)

set side [expr {$::env(ROUND_CHECK) eq "setup" ? "max" : "min"}]
set worst [worst_slack -$side]
set failing 0
foreach path [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    incr failing
}
puts [format "%s: %s %s %s worst %.4f failing %d" $stem $::env(ROUND_CHECK) $::env(ROUND_MODE) \
    $::env(CORNERS) $worst $failing]
set stream [open $::env(RESULTS_DIR)/$stem.slack w]
puts $stream [format "%.6f %d" $worst $failing]
close $stream
