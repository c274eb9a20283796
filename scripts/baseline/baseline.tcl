# =============================================================================
# baseline.tcl — fixed-pitch top-metal straps over failing regions
# =============================================================================

# Runs under the stock flow's "make run" (see mk/baseline.mk). The repair
# round follows in a session of its own (repair.tcl), because extraction in
# this session would strip the router's patches from every wire.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] shapes.tcl]
load_design baseline_in.odb baseline_in.sdc

set block     [ord::get_db_block]
set tech      [ord::get_db_tech]
set dbu       [$block getDbUnitsPerMicron]
set out_dir   $::env(RESULTS_DIR)
set tm1_pitch [setting BASELINE_TM1_PITCH 25.2]
set tm1_width [setting BASELINE_TM1_WIDTH 2.2]
set tm2_pitch [setting BASELINE_TM2_PITCH 25.2]
set tm2_width [setting BASELINE_TM2_WIDTH 2.2]
set stack_mode [setting BASELINE_STACKS clock]
if {$stack_mode ni {all clock clear}} { error "baseline: BASELINE_STACKS is all, clock or clear, not '$stack_mode'" }

# =============================================================================
# Failing regions
# =============================================================================

set boxes {}
if {[setting BASELINE_REGIONS ""] ne ""} {
    set stream [open $::env(BASELINE_REGIONS)]
    set number 0
    while {[gets $stream line] >= 0} {
        incr number
        set line [string trim [regsub {#.*} $line ""]]
        if {$line eq ""} continue
        foreach value $line {
            if {[llength $line] != 4 || ![string is double -strict $value]} {
                error "$::env(BASELINE_REGIONS):$number: expected x0 y0 x1 y1 in um, got '$line'"
            }
        }
        lassign $line x0 y0 x1 y1
        if {$x1 <= $x0 || $y1 <= $y0} {
            error "$::env(BASELINE_REGIONS):$number: empty region '$line'"
        }
        lappend boxes [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * $dbu)} }]
    }
    close $stream
    puts "baseline: [llength $boxes] regions from $::env(BASELINE_REGIONS)"
} elseif {[setting BASELINE_VOLTAGE ""] ne ""} {
    set limit_pct [setting BASELINE_DROP_PCT 5]
    set supply    [setting BASELINE_SUPPLY_V 1.2]
    foreach file $::env(BASELINE_VOLTAGE) {
        set net_name [regsub {\.voltage\.csv$} [file tail $file] ""]
        set net [$block findNet $net_name]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
            error "$file: $net_name is not a supply net of the design"
        }
        set nominal [expr {[$net getSigType] eq "POWER" ? $supply : 0.0}]
        set limit   [expr {$limit_pct / 100.0 * $supply}]
        set stream  [open $file]
        gets $stream header
        if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
            error "$file: unexpected header '$header'"
        }
        set failing 0
        set rows 0
        while {[gets $stream line] >= 0} {
            if {$line eq ""} continue
            incr rows
            set fields [split $line ,]
            set volts [lindex $fields end]
            if {[llength $fields] != 6 || ![string is double -strict $volts]} {
                error "$file: unparsed line '$line'"
            }
            if {abs($volts - $nominal) <= $limit} continue
            set inst [$block findInst [lindex $fields 0]]
            if {$inst eq "NULL"} { error "$file: no instance [lindex $fields 0]" }
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            incr failing
        }
        close $stream
        if {$rows == 0} { error "$file: no rows" }
        puts "baseline: $net_name has $failing of $rows instance pins over $limit_pct% of ${supply} V"
    }
} else {
    error "baseline: give BASELINE_REGIONS or BASELINE_VOLTAGE"
}

# Grow every box by one TopMetal1 pitch and merge those that touch, so a
# cluster of failing cells becomes one region.
set grow [expr {round($tm1_pitch * $dbu)}]
set core [$block getCoreArea]
set regions [lmap box $boxes {
    lassign $box x0 y0 x1 y1
    list [expr {max($x0 - $grow, [$core xMin])}] [expr {max($y0 - $grow, [$core yMin])}] \
         [expr {min($x1 + $grow, [$core xMax])}] [expr {min($y1 + $grow, [$core yMax])}]
}]
set merged 1
while {$merged} {
    set merged 0
    set next {}
    foreach box $regions {
        set placed 0
        for {set i 0} {$i < [llength $next]} {incr i} {
            lassign [lindex $next $i] a0 b0 a1 b1
            lassign $box x0 y0 x1 y1
            if {$x0 <= $a1 && $a0 <= $x1 && $y0 <= $b1 && $b0 <= $y1} {
                lset next $i [list [expr {min($a0, $x0)}] [expr {min($b0, $y0)}] \
                                   [expr {max($a1, $x1)}] [expr {max($b1, $y1)}]]
                set placed 1
                set merged 1
                break
            }
        }
        if {!$placed} { lappend next $box }
    }
    set regions $next
}

set stream [open $out_dir/baseline_regions.txt w]
puts $stream "# regions grown by [format %g $tm1_pitch] um and merged, x0 y0 x1 y1 in um"
foreach box $regions {
    puts $stream [join [lmap value $box { format %.3f [expr {double($value) / $dbu}] }]]
}
close $stream
puts "baseline: [llength $regions] regions after growth and merging"

if {[llength $regions] == 0} {
    puts "baseline: no failing region, the start goes to the repair round unchanged"
    close [open $out_dir/baseline_touched_nets.txt w]
    close [open $out_dir/baseline_refill.txt w]
    write_db $out_dir/baseline_edit.odb
    exit
}

# =============================================================================
# Straps with the stock generator
# =============================================================================

set before [supply_boxes $block]

# Metal fill that reaches into a region is removed, so none of it stands in
# the way of the straps, and the area it covered is filled again after the
# repair round. The stock fill elsewhere is kept.
set removed 0
set refill $regions
foreach fill [$block getFills] {
    set rect [$fill getRect]
    set index 0
    foreach box $regions {
        lassign $box x0 y0 x1 y1
        if {[$rect xMin] < $x1 && $x0 < [$rect xMax] && [$rect yMin] < $y1 && $y0 < [$rect yMax]} {
            lassign [lindex $refill $index] a0 b0 a1 b1
            lset refill $index [list [expr {min($a0, [$rect xMin])}] [expr {min($b0, [$rect yMin])}] \
                                     [expr {max($a1, [$rect xMax])}] [expr {max($b1, [$rect yMax])}]]
            odb::dbFill_destroy $fill
            incr removed
            break
        }
        incr index
    }
}
set stream [open $out_dir/baseline_refill.txt w]
foreach box $refill {
    puts $stream [join [lmap value $box { format %.3f [expr {double($value) / $dbu}] }]]
}
close $stream
puts "baseline: removed $removed metal fill shapes in the regions"

# pdngen has no strap area, so each region becomes a voltage domain of its
# own, and the domain's grid is built inside the region only. The regions
# are removed again once the grid exists, so placement never sees them.
# Straps go on TopMetal1 and TopMetal2 only, where no signal is routed, and
# the TopMetal1 straps reach the rails through stacks.
set power  [lindex [lmap net [$block getNets] { expr {[$net getSigType] eq "POWER" ? [$net getName] : [continue]} }] 0]
set ground [lindex [lmap net [$block getNets] { expr {[$net getSigType] eq "GROUND" ? [$net getName] : [continue]} }] 0]
set_voltage_domain -name CORE -power $power -ground $ground
define_pdn_grid -name baseline_existing -existing

# Stacks to the rails are cut to three columns of vias, which displaces
# fewer signal wires. Two would leave a Metal3 pad of 0.14 um2, under the
# 0.144 um2 minimum area.
set stack_columns [list -max_columns [setting BASELINE_STACK_COLUMNS 3]]
set index 0
foreach box $regions {
    incr index
    set name baseline_region_$index
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}$box
    set_voltage_domain -name $name -region $name -power $power -ground $ground
    define_pdn_grid -name $name -voltage_domains $name
    add_pdn_stripe -grid $name -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset [expr {$tm1_pitch / 2}]
    if {$tm2_pitch > 0} {
        add_pdn_stripe -grid $name -layer TopMetal2 -width $tm2_width -pitch $tm2_pitch -offset [expr {$tm2_pitch / 2}]
    }
    add_pdn_connect -grid $name -layers {Metal1 TopMetal1} {*}$stack_columns
    add_pdn_connect -grid $name -layers {Metal5 TopMetal1}
    add_pdn_connect -grid $name -layers {TopMetal1 TopMetal2}
}
pdngen -failed_via_report $::env(REPORTS_DIR)/baseline_failed_vias.rpt

foreach region [$block getRegions] {
    if {[string match baseline_region_* [$region getName]]} { odb::dbRegion_destroy $region }
}

proc added_boxes {block before} {
    set added {}
    dict for {id box} [supply_boxes $block] {
        if {![dict exists $before $id]} { lappend added $box }
    }
    return $added
}
set added [added_boxes $block $before]
puts "baseline: pdngen added [llength $added] supply shapes"
if {[llength $added] == 0} { error "baseline: pdngen added no metal" }

# =============================================================================
# Stacks beside signal routing
# =============================================================================

# A stack down to the rails crowds the signal wires within spacing of its
# pads and cuts on Metal2 to Metal5, which are then rerouted in the repair
# round. A stack that crowds a net that must not move is removed whole: with
# BASELINE_STACKS=clock a clock net, with clear any signal net, and with
# BASELINE_STACK_SLACK a net whose driver has less setup slack in the start.
# Pads of signal vias are grown by the reach of a min-area patch, which the
# path iterator does not show.
set top_index [[$tech findLayer TopMetal1] getRoutingLevel]
set stacks {}
set pads {}
foreach box $added {
    if {![$box isVia]} {
        set level [[$box getTechLayer] getRoutingLevel]
        if {$level > 1 && $level < $top_index} { lappend pads $box }
        continue
    }
    set via [$box getTechVia]
    if {$via eq "NULL"} { set via [$box getBlockVia] }
    if {[[$via getBottomLayer] getRoutingLevel] >= $top_index} continue
    dict lappend stacks [join [$box getViaXY] ,] $box
}

# pdngen widens some stack pads with wires of their own, which go with the
# stack they cover.
foreach box $pads {
    dict for {key boxes} $stacks {
        lassign [split $key ,] x y
        if {[$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
            dict lappend stacks $key $box
            break
        }
    }
}

set stack_slack [setting BASELINE_STACK_SLACK ""]
set blocked {}
if {$stack_mode ne "all" || $stack_slack ne ""} {
    set parts {}
    dict for {key boxes} $stacks {
        foreach box $boxes {
            foreach part [shape_parts $box] {
                if {[[lindex $part 0] getName] in {Metal1 TopMetal1}} continue
                lappend parts [list $key {*}$part]
            }
        }
    }
    set patch_reach [expr {round([setting BASELINE_PATCH_REACH 0.45] * $dbu)}]
    set crowded [signal_hits $block $parts 1 $patch_reach]

    # Nets that a stack must not move
    set kept {}
    dict for {key names} $crowded {
        foreach name $names {
            set net [$block findNet $name]
            if {$stack_mode eq "clear" || ($stack_mode eq "clock" && [$net getSigType] eq "CLOCK")} {
                dict set kept $name 1
            }
        }
    }
    if {$stack_slack ne ""} {
        read_spef [setting BASELINE_SPEF ""]
        set_propagated_clock [all_clocks]
        set critical 0
        foreach name [lsort -unique [join [dict values $crowded]]] {
            set driver [[$block findNet $name] getFirstOutput]
            if {$driver eq "NULL"} continue
            set slack [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] slack_max]
            if {$slack ne "INF" && $slack < $stack_slack} {
                dict set kept $name 1
                incr critical
            }
        }
        puts "baseline: $critical crowded nets have less than $stack_slack ns of setup slack"
    }
    dict for {key names} $crowded {
        foreach name $names {
            if {[dict exists $kept $name]} {
                dict set blocked $key 1
                break
            }
        }
    }
}
set removed_shapes 0
dict for {key nets} $blocked {
    foreach box [dict get $stacks $key] {
        odb::dbSBox_destroy $box
        incr removed_shapes
    }
}
puts "baseline: [dict size $stacks] stacks below TopMetal1 with [llength $pads] pads, [dict size $blocked] removed beside signal routing ($removed_shapes shapes)"

# Signal nets within spacing of the new metal are rerouted in the repair
# round. Metal1 is left out because the new Metal1 lies on the rails.
set added [added_boxes $block $before]
set parts {}
foreach box $added {
    foreach part [shape_parts $box] {
        if {[[lindex $part 0] getName] ne "Metal1"} { lappend parts [list 0 {*}$part] }
    }
}
set touched [lsort -unique [join [dict values [signal_hits $block $parts 1]]]]
set stream [open $out_dir/baseline_touched_nets.txt w]
foreach name $touched { puts $stream $name }
close $stream
puts "baseline: [llength $added] new supply shapes kept, [llength $touched] signal nets within spacing of them"

write_db $out_dir/baseline_edit.odb
