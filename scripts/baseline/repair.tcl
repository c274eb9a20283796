# =============================================================================
# repair.tcl — stock repair round and ECO route of the baseline
# =============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] shapes.tcl]

# A round of one mode times the block as signoff does, one corner loaded and
# the signoff SDC read in that mode, so that repair sees the misses signoff
# reads on the rerouted block. The flow's own timing with both corners reads
# about 0.38 ns more setup slack at the slow corner than signoff.
set round_mode [setting BASELINE_ROUND_MODE ""]
if {$round_mode eq ""} {
    load_design baseline_edit.odb baseline_in.sdc
} else {
    set ::clock_tree_built 1
    set ::env(SIGNOFF_MODE) $round_mode
    load_design baseline_round.odb baseline_mode.sdc
}

set block   [ord::get_db_block]
set out_dir $::env(RESULTS_DIR)

if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
    source $::env(FASTROUTE_TCL)
} else {
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
source_step_tcl PRE GLOBAL_ROUTE

set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} { set_dont_use $::env(DONT_USE_CELLS) }
read_spef $out_dir/[expr {$round_mode eq "" ? "baseline_edit.spef" : "baseline_round_slow.spef"}]
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# =============================================================================
# Stock repair round
# =============================================================================

proc placement_of {block} {
    set found {}
    foreach inst [$block getInsts] {
        lassign [$inst getLocation] x y
        dict set found [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
    }
    return $found
}
proc terms_of {block} {
    set found {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set found [$net getName] [lsort [lmap term [$net getITerms] { $term getName }]]
    }
    return $found
}

if {[env_var_exists_and_non_empty FILL_CELLS]} { remove_fillers }
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set cells_before [placement_of $block]
set terms_before [terms_of $block]

# repair_design is left out unless BASELINE_REPAIR_DESIGN is 1. On the
# routed block it sizes from wire-load estimates (EST-0027) and buffered two
# SRAM inputs of the full packet buffer with sg13g2_buf_1, whose slew signoff
# then read at 0.71 ns against the 0.595 ns limit; the start had none over.
log_cmd global_route -start_incremental
if {$round_mode eq ""} {
    if {[setting BASELINE_REPAIR_DESIGN 0]} { repair_design_helper }
    repair_timing_helper
} else {
    set ::env(SETUP_SLACK_MARGIN) [setting BASELINE_ROUND_MARGIN 0.02]
    repair_timing_helper -setup
}

# Cells that repair left alone are locked while new and resized cells are
# legalized, so that the routing of the rest stays. A resized cell can be
# wider than its footprint twin, so it must be free to move.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
log_cmd detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

set added 0
set resized 0
set moved {}
dict for {name place} [placement_of $block] {
    if {![dict exists $cells_before $name]} {
        incr added
    } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $place 0]} {
        incr resized
    } elseif {[dict get $cells_before $name] eq $place} {
        continue
    }
    dict set moved $name 1
}
set removed [llength [lmap name [dict keys $cells_before] { expr {[$block findInst $name] eq "NULL" ? $name : [continue]} }]]

set changed {}
dict for {name terms} [terms_of $block] {
    if {![dict exists $terms_before $name] || [dict get $terms_before $name] ne $terms} { dict set changed $name 1 }
}
foreach name [dict keys $moved] {
    foreach term [[$block findInst $name] getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set changed [$net getName] 1 }
    }
}
set touched {}
if {$round_mode eq ""} {
    set touched [split [string trim [read [set stream [open $out_dir/baseline_touched_nets.txt]]]] \n]
    close $stream
}
foreach name $touched { dict set changed $name 1 }
puts "baseline: repair added $added cells, resized $resized and removed $removed; [dict size $changed] nets to route, [llength $touched] of them beside the new metal"

# =============================================================================
# ECO route
# =============================================================================

proc route_arguments {} {
    set arguments ""
    append_env_var arguments dbProcessNode -db_process_node 1
    append_env_var arguments OR_SEED -or_seed 1
    append_env_var arguments OR_K -or_k 1
    append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
    append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
    append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
    append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
    append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
    append arguments " -verbose 1"
    if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} { set arguments $::env(DETAILED_ROUTE_ARGS) }
    return [concat [list -output_drc $::env(REPORTS_DIR)/baseline_route_drc.rpt] $arguments]
}

foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/baseline_congestion.rpt

# The router can stop with DRT-1231 on a pin of a net that was not touched.
# That net loses its wires too and the route is run again.
set attempt 0
set drt_log $::env(REPORTS_DIR)/baseline_route.log
while {[dict size $changed] > 0} {
    incr attempt
    if {![catch { tee -file $drt_log [list log_cmd detailed_route {*}[route_arguments]] } message]} break
    set stream [open $drt_log]
    set text [read $stream]
    close $stream
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have} $text]
    # A net left open (DRT-0206, "checkConnectivity break, net clk" on the
    # parser's floorplan start) is routed again whole, as for DRT-1231.
    # The router prints that net outside the command's own output, so the
    # session's log is read as well.
    set session_log [file join $::env(LOG_DIR) [setting RUN_LOG_NAME_STEM 6_0_baseline_repair].log]
    if {[file exists $session_log]} {
        set stream [open $session_log]
        append text [read $stream]
        close $stream
    }
    set broken [lsort -unique [lmap {match name} [regexp -all -inline {checkConnectivity break, net (\S+)} $text] { list $match $name }]]
    set broken [concat {*}$broken]
    if {$attempt >= 3 || [llength $pins] + [llength $broken] == 0} { error "baseline: detailed_route failed: $message" }
    log_cmd global_route -start_incremental
    foreach {match pin} $pins {
        set term [$block findITerm $pin]
        if {$term eq "NULL" || [$term getNet] eq "NULL"} { error "baseline: no net on $pin" }
        set net [$term getNet]
        puts "baseline: $pin has no access point, [$net getName] is routed again"
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    foreach {match name} $broken {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "baseline: no net $name" }
        puts "baseline: $name is left open, it is routed again"
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    log_cmd global_route -end_incremental
}

if {![setting SKIP_ANTENNA_REPAIR_POST_DRT 0] && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
    set iteration 1
    if {[repair_antennas]} { detailed_route {*}[route_arguments] }
    while {[check_antennas] && $iteration < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
        repair_antennas
        detailed_route {*}[route_arguments]
        incr iteration
    }
}
check_antennas -report_file $::env(REPORTS_DIR)/baseline_antennas.log

# =============================================================================
# Fill and checks
# =============================================================================

if {[env_var_exists_and_non_empty FILL_CELLS]} {
    filler_placement $::env(FILL_CELLS)
    check_placement
}
# Metal fill was laid by the first round. A round of one mode leaves it as it
# is, which holds only for a block without fill in its routed area.
set refill {}
if {$round_mode eq ""} {
    set stream [open $out_dir/baseline_refill.txt]
    set refill [split [string trim [read $stream]] \n]
    close $stream
}
if {[setting USE_FILL 0]} {
    foreach box $refill { density_fill -rules $::env(FILL_CONFIG) -area $box }
}
global_connect

if {![design_is_routed]} { error "baseline: the design has unrouted nets" }

# No signal wire or via may overlap supply metal in the edited regions. A
# start without a failing region got no strap, and its region file holds
# only comments.
set stream [open $out_dir/baseline_regions.txt]
set region_lines [lsearch -all -inline -not -regexp [split [read $stream] \n] {^\s*(#.*)?$}]
close $stream
if {[llength $region_lines] == 0} {
    puts "baseline: no region was edited, so no supply metal was added to check for shorts"
} else {
    set shorted [region_shorts $block $out_dir/baseline_regions.txt]
    if {[llength $shorted] > 0} {
        error "baseline: [llength $shorted] signal nets overlap supply metal in the regions: [lrange $shorted 0 9]"
    }
    puts "baseline: no signal net overlaps supply metal in the regions"
}

write_db $out_dir/6_1_fill.odb
if {$round_mode eq ""} { write_sdc -no_timestamp $out_dir/6_1_fill.sdc }
