# =============================================================================
# round.tcl — one repair round of one mode and one corner
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco.tcl]

# The block is timed as signoff times it: one corner loaded, the signoff SDC
# read in the round's mode with the tree built, and the extracted parasitics
# scaled to the corner.
set check $::env(ROUND_CHECK)
set stem  $::env(ROUND_STEM)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(ROUND_MODE)
load_design $::env(ROUND_IN) round.sdc

if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
    source $::env(FASTROUTE_TCL)
} else {
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
source_step_tcl PRE GLOBAL_ROUTE

set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} { set_dont_use $::env(DONT_USE_CELLS) }
read_spef $::env(RESULTS_DIR)/$::env(ROUND_SPEF)
puts "$stem: before"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# Repair
set block [ord::get_db_block]
if {[env_var_exists_and_non_empty FILL_CELLS]} { remove_fillers }
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set cells_before [placement_of $block]
set terms_before [terms_of $block]

log_cmd global_route -start_incremental
if {$check eq "hold"} {
    set ::env(HOLD_SLACK_MARGIN) $::env(ROUND_HOLD_MARGIN)
    # A hold round sees the fast corner alone, so the design may keep the
    # delay cells whose delay at the slow corner its setup cannot pay for.
    set hold_dont_use [setting ROUND_HOLD_DONT_USE ""]
    if {$hold_dont_use ne ""} { set_dont_use $hold_dont_use }
    repair_timing_helper -hold
    mend_hold $stem $::env(ROUND_HOLD_MARGIN) [setting ROUND_HOLD_CELL sg13g2_dlygate4sd3_1]
} elseif {$check eq "setup"} {
    # Rebuffering builds its tree from global routes, which a detail-routed
    # net does not give (RSZ-0074 on the reduced block, also after a fresh
    # global route), so the setup rounds size, swap and clone only.
    set ::env(SETUP_SLACK_MARGIN) $::env(ROUND_SETUP_MARGIN)
    if {[setting ROUND_NO_UNBUFFER 0]} {
        repair_timing_helper -setup -skip_buffering -skip_buffer_removal
    } else {
        repair_timing_helper -setup -skip_buffering
    }
} else {
    error "$stem: ROUND_CHECK is $check, neither hold nor setup"
}
legalize_changed $block $cells_before

lassign [changed_nets $block $cells_before $terms_before] nets added resized removed
puts "$stem: repair added $added cells, resized $resized and removed $removed; [llength $nets] nets to route"
eco_route $block $nets $stem

# Fill and checks
if {[env_var_exists_and_non_empty FILL_CELLS]} {
    filler_placement $::env(FILL_CELLS)
    check_placement
}
global_connect
if {![design_is_routed]} { error "$stem: the design has unrouted nets" }
write_db $::env(RESULTS_DIR)/$::env(ROUND_OUT)
