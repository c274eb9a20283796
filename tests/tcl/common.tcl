# =============================================================================
# common.tcl — helpers shared by the Tcl layer's tests
# =============================================================================

set root [file normalize [file join [file dirname [info script]] .. ..]]
source [file join $root tcl pgstrap.tcl]

set fixture  $::env(PGSTRAP_FIXTURE)
set work     $::env(PGSTRAP_WORK)
set planted  [expr {[info exists ::env(PGSTRAP_PLANT)] && $::env(PGSTRAP_PLANT) eq "1"}]
set platform [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
file mkdir $work

# -----------------------------------------------------------------------------
# Test runner
# -----------------------------------------------------------------------------

# Each test prints one PASS or FAIL line, which the driver counts
proc test {name body} {
    if {[catch {uplevel #0 $body} message]} {
        puts "FAIL $name: [lindex [split $message \n] 0]"
        foreach line [lrange [split $message \n] 1 6] {
            puts "     $line"
        }
    } else {
        puts "PASS $name"
    }
}

proc check {condition message} {
    if {![uplevel 1 [list expr $condition]]} {
        error $message
    }
}

# The driver counts a file whose last line is missing as crashed
proc done {} {
    puts "DONE [file tail [info script]]"
}

# -----------------------------------------------------------------------------
# Database helpers
# -----------------------------------------------------------------------------

proc load_fixture {} {
    read_db $::fixture
}

# Every special-wire box of the block as {net layer-or-via x0 y0 x1 y1}
proc special_boxes {} {
    set boxes {}
    foreach net [[ord::get_db_block] getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [expr {[$box getBlockVia] ne "NULL" ? [[$box getBlockVia] getName] : [[$box getTechVia] getName]}]
                    lappend boxes [list [$net getName] $via {*}[$box getViaXY]]
                } else {
                    lappend boxes [list [$net getName] [[$box getTechLayer] getName] \
                        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    return $boxes
}

proc write_text {path text} {
    file mkdir [file dirname $path]
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
    return $path
}

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# Fields of every record of a file, comments and blank lines dropped
proc records {path} {
    set found {}
    foreach line [split [read_text $path] \n] {
        set fields [regexp -all -inline {\S+} [lindex [split $line #] 0]]
        if {[llength $fields]} {
            lappend found $fields
        }
    }
    return $found
}

# Power table in the format of signoff's power check, from the loaded
# corner with the timer's default activity
proc write_power_table {path} {
    set lines [list [join {instance cell internal_w switching_w leakage_w total_w} \t]]
    foreach inst [sta::network_leaf_instances] {
        lappend lines [join [list [string map {\\ {}} [get_full_name $inst]] \
            [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
    }
    write_text $path "[join $lines \n]\n"
}

# Slow and fast corners with the fixture's parasitics and constraints
proc load_timing {} {
    define_corners slow fast
    read_liberty -corner slow [file join $::platform lib sg13g2_stdcell_slow_1p08V_125C.lib]
    read_liberty -corner fast [file join $::platform lib sg13g2_stdcell_fast_1p32V_m40C.lib]
    load_fixture
    set folder [file dirname $::fixture]
    read_spef -corner slow [file join $folder 6_final.spef]
    read_spef -corner fast [file join $folder 6_final.spef]
    read_sdc [file join $folder 6_final.sdc]
    set_propagated_clock [all_clocks]
}

# Straight two-point pieces of the DEF's signal wiring: {net layer x0 y0 x1 y1}
proc def_segments {path} {
    set segments {}
    set inside 0
    set net ""
    foreach line [split [read_text $path] \n] {
        if {[regexp {^NETS \d+} $line]} {
            set inside 1
            continue
        }
        if {[regexp {^END NETS} $line]} break
        if {!$inside} continue
        regexp {^\s+- (\S+)} $line -> net
        if {[regexp {(?:ROUTED|NEW|FIXED)\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*(?:-?\d+\s*)?\)\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*(?:-?\d+\s*)?\)} \
                $line -> layer x0 y0 x1 y1]} {
            if {$x1 eq "*"} { set x1 $x0 }
            if {$y1 eq "*"} { set y1 $y0 }
            lappend segments [list $net $layer [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
                [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
        }
    }
    return $segments
}
