#!/usr/bin/env tclsh
# =============================================================================
# compare.tcl — slack of a judged result against its judged start
# =============================================================================

# tclsh compare.tcl START_JUDGE RESULT_JUDGE ?MODE?
# Reads signoff's sta.tsv of every mode and corner under MODE/timing, the
# judge's mode folder (full by default), and prints WNS, TNS and failing
# endpoints of both, with the endpoints that fail in the result only. Exits 1
# on a new failing endpoint, 2 if a table is missing or unreadable.

if {[llength $argv] < 2 || [llength $argv] > 3} {
    puts stderr "usage: compare.tcl START_JUDGE RESULT_JUDGE ?MODE?"
    exit 2
}
lassign $argv start_dir result_dir mode
if {[llength $argv] == 2} { set mode full }

proc slack_table {file} {
    if {![file readable $file]} {
        puts stderr "compare: no $file"
        exit 2
    }
    set stream [open $file]
    set table {}
    while {[gets $stream line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] ne "slack"} continue
        lassign $fields - side check - slack endpoint
        # Tcl's double check passes nan and inf, which would stop the script
        # in min with status 1, the status of a new failing endpoint.
        if {![regexp {^[-+]?[0-9]*\.?[0-9]+([eE][-+]?[0-9]+)?$} $slack] || $endpoint eq ""} {
            puts stderr "compare: unparsed line in $file: $line"
            exit 2
        }
        set key "$side $check"
        if {![dict exists $table $key $endpoint] || $slack < [dict get $table $key $endpoint]} {
            dict set table $key $endpoint $slack
        }
    }
    close $stream
    if {[dict size $table] == 0} {
        puts stderr "compare: no slack rows in $file"
        exit 2
    }
    return $table
}

set scenarios [lsort [glob -nocomplain -directory $start_dir/$mode/timing -type d */*]]
if {[llength $scenarios] == 0} {
    puts stderr "compare: no timing scenarios under $start_dir/$mode/timing"
    exit 2
}

set status 0
puts [format "%-26s %-8s %9s %9s %10s %10s %7s %7s %5s" \
    scenario check "WNS start" "WNS res" "TNS start" "TNS res" "fail st" "fail re" new]
foreach folder $scenarios {
    set scenario [join [lrange [file split $folder] end-1 end] /]
    set before [slack_table $folder/sta.tsv]
    set after  [slack_table $result_dir/$mode/timing/$scenario/sta.tsv]
    foreach key {{max setup} {min hold}} {
        set row {}
        foreach table [list $before $after] {
            if {![dict exists $table $key]} {
                puts stderr "compare: no $key rows for $scenario"
                exit 2
            }
            set slacks [dict values [dict get $table $key]]
            set worst [tcl::mathfunc::min {*}$slacks]
            set total 0.0
            set failing 0
            foreach slack $slacks {
                if {$slack < 0} {
                    set total [expr {$total + $slack}]
                    incr failing
                }
            }
            lappend row $worst $total $failing
        }
        set new {}
        dict for {endpoint slack} [dict get $after $key] {
            if {$slack >= 0} continue
            if {![dict exists $before $key $endpoint] || [dict get $before $key $endpoint] >= 0} { lappend new $endpoint }
        }
        lassign $row wns_before tns_before fail_before wns_after tns_after fail_after
        puts [format "%-26s %-8s %9.4f %9.4f %10.3f %10.3f %7d %7d %5d" $scenario [lindex $key 1] \
            $wns_before $wns_after $tns_before $tns_after $fail_before $fail_after [llength $new]]
        foreach endpoint [lrange $new 0 4] {
            puts [format "    new %s %.4f" $endpoint [dict get $after $key $endpoint]]
        }
        if {[llength $new] > 0} { set status 1 }
    }
}
exit $status
