#!/usr/bin/env tclsh
# =============================================================================
# run.tcl — plants each fault in a copy and runs its check
# =============================================================================
#
# tclsh tests/faults/run.tcl --work DIR [--table FILE] [--make "NAME=VALUE ..."]
#                            [--only ID,...] [--minutes N]
#                            [--fixture-gate FILE] [--flow-gate FILE]
#
# A row passes only when its check fails on the fault. --make adds variables
# to every make check, so that copies can share the fixtures of this build.
# The gates let this run beside the groups that build those: with
# --fixture-gate, a check that may read the Tcl tests' gcd fixture first
# waits until FILE exists, and with --flow-gate, a check that copies this
# build's reduced-block flow waits until FILE exists. .ci/run makes them once
# the fixture is built and once test-block no longer runs the flow.

source [file join [file dirname [info script]] common.tcl]

set table $faults::table
set work ""
set extra ""
set only {}
set minutes 60
set gates [dict create fixture "" flow ""]
foreach {option value} $argv {
    switch -- $option {
        --table   { set table $value }
        --work    { set work [file normalize $value] }
        --make    { set extra $value }
        --only    { set only [split $value ,] }
        --minutes { set minutes $value }
        --fixture-gate { dict set gates fixture [file normalize $value] }
        --flow-gate    { dict set gates flow [file normalize $value] }
        default {
            puts stderr "usage: tclsh run.tcl --work DIR \[--table FILE\] \[--make VARIABLES\] \[--only IDS\] \[--minutes N\] \[--fixture-gate FILE\] \[--flow-gate FILE\]"
            exit 2
        }
    }
}
if {$work eq ""} {
    puts stderr "run.tcl: --work is required"
    exit 2
}
# The gates are this build's; a copy's own make must not wait for them.
unset -nocomplain ::env(CI_FLOW_GATE) ::env(CI_FIXTURE_GATE)
set root $faults::root

# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

if {![file exists $table]} {
    puts "run.tcl: no fault table $table; draw one with tests/faults/draw.tcl"
    exit 1
}
if {[catch {faults::read_table $table} rows]} {
    puts "run.tcl: $rows"
    exit 1
}

set problems {}
foreach {area patterns wanted} $faults::areas {
    set active [llength [lmap row $rows {
        if {[dict get $row area] ne $area || [dict get $row status] ne "active"} continue
        set row
    }]]
    if {$active < 1} {
        lappend problems "no active fault in area $area ([join $patterns { }])"
    }
}
foreach row $rows {
    if {[dict get $row status] ni {active no_build equivalent deleted}} {
        lappend problems "[dict get $row id]: unknown status [dict get $row status]"
    }
}
if {[llength $problems] > 0} {
    puts "run.tcl: [join $problems "\nrun.tcl: "]"
    exit 1
}

# -----------------------------------------------------------------------------
# Planting
# -----------------------------------------------------------------------------

# The anchor is found by its text, so the fault follows its line when the
# line moves. Where the text stands more than once, the place nearest the
# drawn line number is taken.
proc plant {tree row} {
    set path [file join $tree [dict get $row file]]
    if {![file exists $path]} {
        return "the file [dict get $row file] is gone; move the row to the file that now holds its line"
    }
    set channel [open $path]
    set lines [split [read -nonewline $channel] \n]
    close $channel

    set found {}
    set index 0
    foreach text $lines {
        if {[string trim $text] eq [dict get $row anchor]} {
            lappend found $index
        }
        incr index
    }
    if {[llength $found] == 0} {
        return "the anchor line is gone from [dict get $row file]; if it was rewritten, give the row the new line and the same fault"
    }
    set wanted [expr {[dict get $row line] - 1}]
    set best [lindex [lsort -integer -command [list apply {{wanted a b} {
        expr {abs($a - $wanted) - abs($b - $wanted)}
    }} $wanted] $found] 0]

    set text [lindex $lines $best]
    regexp {^\s*} $text indent
    set faulty [dict get $row faulty]
    set lines [lreplace $lines $best $best [expr {$faulty eq "" ? "" : "$indent$faulty"}]]
    set channel [open $path w]
    puts $channel [join $lines \n]
    close $channel
    return ""
}

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

proc copy_tree {folder} {
    global root
    set tree [file join $folder tree]
    file delete -force $folder
    file mkdir $tree
    exec bash -c "git -C [list $root] archive --format=tar HEAD | tar -x -C [list $tree]"
    return $tree
}

# A check that starts from this build's reduced-block flow
proc needs_flow {check} {
    string match *ci-block-start* $check
}

# A check that may read the gcd fixture: every one but those made only of
# the make targets known not to
proc needs_fixture {check} {
    expr {![regexp {^make( +(test-engine|test-early|ci-block-start))+$} [string trim $check]]}
}

# The gates that a check waits for
proc gates_of {check} {
    set names {}
    if {[needs_fixture $check]} {
        lappend names fixture
    }
    if {[needs_flow $check]} {
        lappend names flow
    }
    return $names
}

# Waits until the gate's file is there, if one was given; false after the
# run's time limit
proc wait_for {name} {
    global gates minutes
    set gate [dict get $gates $name]
    if {$gate eq ""} {
        return 1
    }
    set deadline [expr {[clock seconds] + 60 * $minutes}]
    while {![file exists $gate]} {
        if {[clock seconds] > $deadline} {
            return 0
        }
        after 5000
    }
    return 1
}

# pgstrap_run.sh builds the release engine in the copy's target folder. The
# copies whose engine sources are those of HEAD link that folder to one
# shared folder, so that the engine is built there once from HEAD's sources
# and found fresh by the next copy; a copy whose fault lies in a file the
# engine's build reads keeps a target of its own, so the shared one never
# holds a faulty engine. The files that build reads are those under crates/,
# the Cargo files, and any other file named in the shared build's dep-info.
proc engine_input {file} {
    global work
    if {[regexp {^(crates/|Cargo\.|\.cargo/|rust-toolchain)} $file]} {
        return 1
    }
    foreach depinfo [glob -nocomplain -directory [file join $work release release] *.d] {
        set channel [open $depinfo]
        set text [read $channel]
        close $channel
        foreach path [regexp -all -inline {\S+} [string map {\\ { } : { }} $text]] {
            if {[string match */tree/$file $path]} {
                return 1
            }
        }
    }
    return 0
}

# The check's exit status and log. The flow of a copy starts from this
# build's stages, and redoes those that the fault changes. planted is the
# file that holds the fault, empty in a clean copy.
proc run_check {tree check log {planted ""}} {
    global root extra minutes work
    foreach name [gates_of $check] {
        if {![wait_for $name]} {
            set text "run.tcl: this build's $name was not ready after $minutes minutes"
            set channel [open $log w]
            puts $channel $text
            close $channel
            return [list 1 $text]
        }
    }
    if {[needs_flow $check]} {
        set stages [file join $root build packet_buffer small floorplan]
        if {[file isdirectory $stages]} {
            file mkdir [file join $tree build packet_buffer small]
            exec cp -a $stages [file join $tree build packet_buffer small]
        }
    }
    if {($planted eq "" || ![engine_input $planted]) && ![file exists [file join $tree target]]} {
        file mkdir [file join $work release]
        file link -symbolic [file join $tree target] [file join $work release]
    }
    if {[string match "make *" $check]} {
        append check " " $extra
    }
    set status [catch {
        exec bash -c "cd [list $tree] && timeout [expr {60 * $minutes}] $check" >& $log
    }]
    set channel [open $log]
    set text [read $channel]
    close $channel
    return [list $status $text]
}

file mkdir $work
set selected [lmap row $rows {
    if {[dict get $row status] ne "active" || ([llength $only] > 0 && [dict get $row id] ni $only)} continue
    set row
}]

if {[llength $selected] == 0} {
    puts "run.tcl: no active row to run"
    exit 1
}

# A check's class: 0 when it waits for no gate, 1 for the fixture, 2 for
# the flow
proc class_of {check} {
    set names [gates_of $check]
    expr {"flow" in $names ? 2 : "fixture" in $names ? 1 : 0}
}

# Every check must pass on the clean tree, or its catches prove nothing
set clean [dict create]
set number 0
proc run_clean {check} {
    global work clean number
    incr number
    set folder [file join $work clean$number]
    set started [clock seconds]
    lassign [run_check [copy_tree $folder] $check [file join $folder check.log]] status
    dict set clean $check $status
    puts [format "%-6s %-12s %-64s %5d s" clean$number [expr {$status ? "FAILS" : "passes"}] $check \
              [expr {[clock seconds] - $started}]]
}

set results {}
set caught 0
set missed 0
proc run_row {row} {
    global work clean results caught missed
    set id [dict get $row id]
    set check [dict get $row check]
    set folder [file join $work $id]
    set log [file join $folder check.log]
    set started [clock seconds]
    set tree [copy_tree $folder]
    set problem [plant $tree $row]
    if {$problem ne ""} {
        set outcome "not run"
    } elseif {[dict get $clean $check]} {
        set outcome "not run"
        set problem "the check fails on the clean tree too, see [file join $work clean*]"
    } else {
        lassign [run_check $tree $check $log [dict get $row file]] status text
        if {!$status} {
            set outcome missed
            set problem "the check passes with the fault planted"
        } elseif {[regexp {error: could not compile|error\[E[0-9]+\]} $text]} {
            set outcome "no build"
            set problem "the fault does not compile; mark the row no_build and draw again"
        } else {
            set outcome caught
        }
    }
    set seconds [expr {[clock seconds] - $started}]
    if {$outcome eq "caught"} {
        incr caught
    } else {
        incr missed
    }
    set place "[dict get $row file]:[dict get $row line]"
    puts [format "%-6s %-12s %-11s %-52s %-10s %5d s" $id $outcome [dict get $row area] $place [dict get $row operator] $seconds]
    if {$problem ne ""} {
        puts "       $problem"
        puts "       $check, log $log"
    }
    lappend results [list $id $outcome $seconds]
}

# The clean runs and then the rows of the checks that wait for nothing go
# first, then those of the checks that wait for the fixture, then those of
# the checks that wait for the flow, so that the first ones run while the
# fixture and the flow are built. Each row still runs after its own check
# has run clean, and the order is otherwise the table's.
set checks [lsort -unique [lmap row $selected { dict get $row check }]]
foreach class {0 1 2} {
    foreach check $checks {
        if {[class_of $check] == $class} {
            run_clean $check
        }
    }
    foreach row $selected {
        if {[class_of [dict get $row check]] == $class} {
            run_row $row
        }
    }
}

set channel [open [file join $work results.tsv] w]
puts $channel "id\toutcome\tseconds"
foreach result $results {
    puts $channel [join $result \t]
}
close $channel

puts "faults: $caught caught, $missed not caught"
exit [expr {$missed > 0}]
