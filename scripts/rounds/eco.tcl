# =============================================================================
# eco.tcl — placement record and ECO route of a repair round
# =============================================================================

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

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

# Cells that repair left alone are locked while new and resized cells are
# legalized, so that the routing of the rest stays. A resized cell can be
# wider than its footprint twin, so it must be free to move.
proc legalize_changed {block cells_before} {
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells_before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
        if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    set failed [catch { log_cmd detailed_placement } message]
    foreach inst $locked { $inst setPlacementStatus PLACED }

    # Resized cells in a full row can find no room between locked neighbours
    # (DPL-0036 on the drop's floorplan start), so the neighbours may then
    # move too, and changed_nets routes their nets again.
    if {$failed} {
        puts "legalize: $message, so every cell is legalized"
        log_cmd detailed_placement
    }
    check_placement -verbose
}

# repair_timing -hold can leave a few endpoints short (RSZ-0064: the
# scheduler's quantum registers in mode half on the pre-drop start, 0.014 ns).
# Each data pin still under the margin gets a delay cell of its own in front.
proc mend_hold {stem margin cell} {
    for {set pass 1} {$pass <= 3} {incr pass} {
        set pins {}
        foreach path [find_timing_paths -path_delay min -group_path_count 200 -slack_max $margin] {
            set pin [get_property $path endpoint]
            if {[get_property $pin direction] ne "input" || [get_property $pin is_register_clock]} continue
            if {[string match "*/RESET_B" [get_full_name $pin]] || [string match "*/SET_B" [get_full_name $pin]]} continue
            lappend pins [get_full_name $pin]
        }
        set pins [lsort -unique $pins]
        if {[llength $pins] == 0} return
        puts "$stem: pass $pass, [llength $pins] endpoints under the hold margin after repair: [lrange $pins 0 9]"
        set number 0
        foreach name $pins {
            set pin [get_pins $name]
            set net [get_nets -of_objects $pin]
            incr number
            # Names start with a letter, since the Verilog netlist takes them as written
            insert_buffer -buffer_cell $cell -net [get_full_name $net] -load_pins [list $name] \
                -buffer_name mend_${stem}_${pass}_$number -net_name mend_${stem}_${pass}_${number}_net
        }
    }
    puts "$stem: endpoints still under the hold margin after three passes"
}

# Nets whose pins changed or whose cells moved, with the counts of the change
proc changed_nets {block cells_before terms_before} {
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
    set removed 0
    foreach name [dict keys $cells_before] {
        if {[$block findInst $name] eq "NULL"} { incr removed }
    }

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
    return [list [dict keys $changed] $added $resized $removed]
}

proc route_arguments {drc_report} {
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
    return [concat [list -output_drc $drc_report] $arguments]
}

# Wires of the changed nets are destroyed and routed again, after a
# global_route -start_incremental that was opened before the repair.
proc eco_route {block nets stem} {
    foreach name $nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/${stem}_congestion.rpt
    if {[llength $nets] == 0} return

    # The router can stop with DRT-1231 on a pin of a net that was not
    # touched. That net loses its wires too and the route is run again.
    set attempt 0
    set drt_log $::env(REPORTS_DIR)/${stem}_route.log
    set drc_report $::env(REPORTS_DIR)/${stem}_route_drc.rpt
    while 1 {
        incr attempt
        if {![catch { tee -file $drt_log [list log_cmd detailed_route {*}[route_arguments $drc_report]] } message]} break
        set stream [open $drt_log]
        set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have} [read $stream]]
        close $stream
        if {$attempt >= 3 || [llength $pins] == 0} { error "$stem: detailed_route failed: $message" }
        log_cmd global_route -start_incremental
        foreach {match pin} $pins {
            set term [$block findITerm $pin]
            if {$term eq "NULL" || [$term getNet] eq "NULL"} { error "$stem: no net on $pin" }
            set net [$term getNet]
            puts "$stem: $pin has no access point, [$net getName] is routed again"
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        log_cmd global_route -end_incremental
    }

    if {![setting SKIP_ANTENNA_REPAIR_POST_DRT 0] && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
        set iteration 1
        if {[repair_antennas]} { detailed_route {*}[route_arguments $drc_report] }
        while {[check_antennas] && $iteration < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
            repair_antennas
            detailed_route {*}[route_arguments $drc_report]
            incr iteration
        }
    }
    check_antennas -report_file $::env(REPORTS_DIR)/${stem}_antennas.log
}
