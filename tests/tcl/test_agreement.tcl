# =============================================================================
# test_agreement.tcl — timing agreement of the guard's files with signoff
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

set script [file join $root scripts timing_agreement.tcl]
set base   [file join $root tests cases timing_agreement]
set tclsh  [lindex [auto_execok tclsh] 0]

# -----------------------------------------------------------------------------
# Case folders
# -----------------------------------------------------------------------------

# Copy of the base case with edits. Every edit is a pair {from to} of exact
# text, and an edit whose text is missing stops the test, so that no case
# runs unchanged by mistake. A timing file edited to "" is left out.
proc agreement_case {name report_edits timing_edits} {
    set folder [file join $::work agreement $name]
    file delete -force $folder
    file mkdir [file join $folder timing]

    set text [read_text [file join $::base report.json]]
    foreach {from to} $report_edits {
        check {[string first $from $text] >= 0} "report.json of the base case holds no '$from'"
        set text [string map [list $from $to] $text]
    }
    write_text [file join $folder report.json] $text

    foreach path [glob -directory [file join $::base timing] *.timing] {
        set file [file tail $path]
        set text [read_text $path]
        if {[dict exists $timing_edits $file]} {
            foreach {from to} [dict get $timing_edits $file] {
                check {[string first $from $text] >= 0} "$file of the base case holds no '$from'"
                set text [string map [list $from $to] $text]
            }
        }
        if {$text ne ""} {
            write_text [file join $folder timing $file] $text
        }
    }
    return $folder
}

# Exit status and output of one run of the script
proc agreement {folder args} {
    check {$::tclsh ne ""} "no tclsh on the path"
    set command [list $::tclsh $::script --timing [file join $folder timing] \
        --report [file join $folder report.json] {*}$args]
    set status 0
    if {[catch {exec {*}$command 2>@1} output options]} {
        set code [dict get $options -errorcode]
        check {[lindex $code 0] eq "CHILDSTATUS"} "the script did not run: $output"
        set status [lindex $code 2]
    }
    return [list $status $output]
}

# Verdict word of each set's line, as {mode corner check} -> word
proc verdicts {output} {
    set found [dict create]
    foreach line [split $output \n] {
        set fields [regexp -all -inline {\S+} $line]
        if {[llength $fields] >= 4 && [lindex $fields 0] in {full half} \
                && [lindex $fields 1] in {slow fast} && [lindex $fields 2] in {setup hold}} {
            dict set found [lrange $fields 0 2] [lindex $fields end]
        }
    }
    return $found
}

set all_sets {}
foreach mode {full half} {
    foreach corner {fast slow} {
        foreach side {setup hold} {
            lappend all_sets [list $mode $corner $side]
        }
    }
}

proc expect_agreement {result} {
    lassign $result status output
    check {$status == 0} "exit status $status, 0 expected: [string trim $output]"
    set found [verdicts $output]
    check {[lsort [dict keys $found]] eq [lsort $::all_sets]} \
        "lines for [lsort [dict keys $found]], 8 sets expected: $output"
    dict for {set word} $found {
        check {$word eq "agree"} "set $set reads '$word': $output"
    }
}

# One set differs and every other set agrees
proc expect_difference {result set} {
    lassign $result status output
    check {$status == 1} "exit status $status, 1 expected: [string trim $output]"
    set found [verdicts $output]
    check {[dict exists $found $set]} "no line for $set: $output"
    dict for {other word} $found {
        if {$other eq $set} {
            check {$word ne "agree"} "set $set reads 'agree': $output"
        } else {
            check {$word eq "agree"} "set $other reads '$word', only $set differs: $output"
        }
    }
}

# The script stops with status 1 and a message, outside the table of sets,
# that names the cause
proc expect_failure {result needle} {
    lassign $result status output
    check {$status == 1} "exit status $status, 1 expected: [string trim $output]"
    set messages {}
    foreach line [split $output \n] {
        set fields [regexp -all -inline {\S+} $line]
        if {[lindex $fields 0] in {mode full half}} continue
        lappend messages $line
    }
    check {[string first $needle [join $messages \n]] >= 0} \
        "the message does not name '$needle': [string trim [join $messages \n]]"
}

# -----------------------------------------------------------------------------
# Agreement
# -----------------------------------------------------------------------------

# The base case sums setup and output_setup, or setup and recovery, per set,
# ignores the typ corner and pulse width, and reads an inf endpoint. The
# planted input moves signoff's WNS of half slow setup by 3 fs.
test agreement_base {
    set edits {}
    if {$planted} {
        set edits {{"setup_slack_half_slow_1p08V_125C_ns": -0.288185} {"setup_slack_half_slow_1p08V_125C_ns": -0.288188}}
    }
    expect_agreement [agreement [agreement_case base $edits {}]]
}

# WNS 1.5 fs apart agree, within 2 fs
test agreement_wns_within_two_fs {
    set figure [expr {$planted ? "-0.1781215" : "-0.1781205"}]
    set folder [agreement_case wns_close [list {"setup_slack_full_slow_1p08V_125C_ns": -0.178119} \
        "\"setup_slack_full_slow_1p08V_125C_ns\": $figure"] {}]
    expect_agreement [agreement $folder]
}

# The only failing endpoint of half fast hold misses signoff's 0.0015 ns by
# 0.0505 ps, within half a unit of the last digit plus 1 fs
test agreement_tns_within_last_digit {
    set slack [expr {$planted ? "-0.0015515" : "-0.0015505"}]
    set folder [agreement_case tns_close \
        [list {"hold_slack_half_fast_1p32V_m40C_ns": -0.0015} "\"hold_slack_half_fast_1p32V_m40C_ns\": $slack"] \
        [dict create half.fast.timing [list {r7/RESET_B -0.0015} "r7/RESET_B $slack"]]]
    expect_agreement [agreement $folder]
}

# Signoff 4 ps away in WNS and TNS, within a noise of 5 ps
test agreement_noise {
    set noise [expr {$planted ? 0.003 : 0.005}]
    set folder [agreement_case noise [list \
        {"setup_slack_full_slow_1p08V_125C_ns": -0.178119} {"setup_slack_full_slow_1p08V_125C_ns": -0.174119} \
        {by 0.2203 ns} {by 0.2163 ns}] {}]
    expect_agreement [agreement $folder --noise-wns $noise --noise-tns $noise]
}

# -----------------------------------------------------------------------------
# Differences
# -----------------------------------------------------------------------------

test agreement_wns_differs {
    set edits {}
    if {!$planted} {
        set edits {{"setup_slack_half_slow_1p08V_125C_ns": -0.288185} {"setup_slack_half_slow_1p08V_125C_ns": -0.288188}}
    }
    expect_difference [agreement [agreement_case wns $edits {}]] {half slow setup}
}

# Hold WNS at fast, from the timing side
test agreement_hold_wns_differs {
    set edits {}
    if {!$planted} {
        set edits [dict create full.fast.timing {{r1/D 0.02} {r1/D -0.0032}}]
    }
    expect_difference [agreement [agreement_case hold_wns {} $edits]] {full fast hold}
}

test agreement_tns_differs {
    set edits {}
    if {!$planted} {
        set edits {{by 0.3882 ns} {by 0.3782 ns}}
    }
    expect_difference [agreement [agreement_case tns $edits {}]] {half slow setup}
}

# A recovery item of 0.02 ns is part of half slow setup's TNS
test agreement_recovery_counted {
    set edits {}
    if {!$planted} {
        set edits {{by 0.02 ns} {by 0.03 ns}}
    }
    expect_difference [agreement [agreement_case recovery $edits {}]] {half slow setup}
}

test agreement_count_differs {
    set edits {}
    if {!$planted} {
        set edits {{2 of 4 endpoints miss, by 0.004 ns} {3 of 4 endpoints miss, by 0.004 ns}}
    }
    expect_difference [agreement [agreement_case count $edits {}]] {full fast hold}
}

# A hold endpoint that misses by 0.4 fs is within the TNS tolerance, but it
# is a failing endpoint that signoff does not count
test agreement_tiny_miss_counted {
    set edits {}
    if {!$planted} {
        set edits [dict create half.fast.timing {{r5/D 0.0122} {r5/D 0.0122
ENDPOINT hold r9/RESET_B -0.0000004}}]
    }
    expect_difference [agreement [agreement_case tiny_miss {} $edits]] {half fast hold}
}

# -----------------------------------------------------------------------------
# Inputs that stop the check
# -----------------------------------------------------------------------------

test agreement_missing_report {
    set folder [agreement_case missing_report {} {}]
    if {!$planted} {
        file delete [file join $folder report.json]
    }
    expect_failure [agreement $folder] report.json
}

test agreement_unreadable_report {
    set edits {}
    if {!$planted} {
        set edits {{"checks": } {"checks" }}
    }
    expect_failure [agreement [agreement_case bad_json $edits {}]] report.json
}

test agreement_no_slack_section {
    set edits {}
    if {!$planted} {
        set edits {{"slack": } {"timing": }}
    }
    expect_failure [agreement [agreement_case no_section $edits {}]] slack
}

test agreement_fail_without_count {
    set edits {}
    if {!$planted} {
        set edits {{r4/Q to r5/D; 2 of 4 endpoints miss, by 0.004 ns in all} {r4/Q to r5/D}}
    }
    expect_failure [agreement [agreement_case no_count $edits {}]] hold/full/fast_1p32V_m40C
}

test agreement_no_timing_file {
    set edits [dict create]
    if {!$planted} {
        foreach file {full.slow.timing full.fast.timing half.slow.timing half.fast.timing} {
            set text [read_text [file join $base timing $file]]
            dict set edits $file [list $text ""]
        }
    }
    set result [agreement [agreement_case no_timing {} $edits]]
    lassign $result status output
    check {$status == 1} "exit status $status, 1 expected: [string trim $output]"
    check {[dict size [verdicts $output]] == 0} "sets were judged with no timing file: $output"
}

test agreement_unknown_record {
    set edits [dict create]
    if {!$planted} {
        set edits [dict create full.slow.timing {{ENDPOINT setup r5/D 0.8} {ENDPOINT setup r5/D 0.8
SLACK r5/D slow full 0.8 0.61}}]
    }
    expect_failure [agreement [agreement_case unknown_record {} $edits]] full.slow.timing
}

# ENDPOINT names setup or hold only
test agreement_unknown_check {
    set edits [dict create]
    if {!$planted} {
        set edits [dict create full.slow.timing {{ENDPOINT setup r5/D 0.8} {ENDPOINT setup r5/D 0.8
ENDPOINT recovery r7/RESET_B 0.21533}}]
    }
    expect_failure [agreement [agreement_case unknown_check {} $edits]] full.slow.timing
}

test agreement_extra_field {
    set edits [dict create]
    if {!$planted} {
        set edits [dict create full.slow.timing {{ENDPOINT setup r5/D 0.8} {ENDPOINT setup r5/D 0.8 ns}}]
    }
    expect_failure [agreement [agreement_case extra_field {} $edits]] full.slow.timing
}

test agreement_unparsed_slack {
    set edits [dict create]
    if {!$planted} {
        set edits [dict create half.slow.timing {{ENDPOINT setup r2/D -0.1} {ENDPOINT setup r2/D -0.1ns}}]
    }
    expect_failure [agreement [agreement_case unparsed_slack {} $edits]] half.slow.timing
}

test agreement_no_mode {
    set edits [dict create]
    if {!$planted} {
        set edits [dict create half.fast.timing {{MODE half
} {}}]
    }
    expect_failure [agreement [agreement_case no_mode {} $edits]] half.fast.timing
}

test agreement_no_corner {
    set edits [dict create]
    if {!$planted} {
        set edits [dict create full.fast.timing {{CORNER fast
} {}}]
    }
    expect_failure [agreement [agreement_case no_corner {} $edits]] full.fast.timing
}

# A mode that signoff never timed
test agreement_no_mode_figure {
    set edits [dict create]
    if {!$planted} {
        set edits [dict create half.fast.timing {{MODE half} {MODE scan}}]
    }
    expect_failure [agreement [agreement_case no_mode_figure {} $edits]] scan
}

# A corner whose figure signoff's report lacks
test agreement_no_corner_figure {
    set edits {}
    if {!$planted} {
        set edits {{"hold_slack_full_fast_1p32V_m40C_ns": -0.0031,} {}}
    }
    expect_failure [agreement [agreement_case no_corner_figure $edits {}]] fast
}

test agreement_no_endpoint {
    set edits [dict create]
    if {!$planted} {
        set edits [dict create half.fast.timing {{ENDPOINT hold r5/D 0.0122
ENDPOINT hold out_a 0.21234
ENDPOINT hold r7/RESET_B -0.0015
} {}}]
    }
    expect_failure [agreement [agreement_case no_endpoint {} $edits]] half.fast.timing
}

done
