# =============================================================================
# test_slacks.tcl — net slacks of one corner and the export's -slacks
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

# One corner only, since write_slacks refuses a session with more
define_corners slow
read_liberty -corner slow [file join $platform lib sg13g2_stdcell_slow_1p08V_125C.lib]
load_fixture
read_spef -corner slow [file join [file dirname $fixture] 6_final.spef]
read_sdc [file join [file dirname $fixture] 6_final.sdc]
set_propagated_clock [all_clocks]

set folder [file join $work slacks]
file delete -force $folder
file mkdir $folder
set power [write_power_table [file join $folder power.tsv]]

# The planted fault writes slacks to 0.1 ps, as before the change, and
# loses the last net's record
if {$planted} {
    foreach command {write_slacks write_timing} {
        rename pgstrap::$command pgstrap::real_$command
        proc pgstrap::$command {args} [string map [list @ $command] {
            pgstrap::real_@ {*}$args
            set path [dict get $args -out]
            set lines {}
            foreach line [split [string trimright [read_text $path] \n] \n] {
                set fields [regexp -all -inline {\S+} $line]
                if {[lindex $fields 0] in {SLACK ENDPOINT}} {
                    set line [join [lmap field $fields {
                        expr {[string is double -strict $field] && $field ne "inf"
                            && ![string is integer -strict $field] ? [format %.4f $field] : $field}
                    }]]
                }
                lappend lines $line
            }
            if {[lindex $lines end 0] eq "SLACK"} {
                set lines [lrange $lines 0 end-1]
            }
            write_text $path "[join $lines \n]\n"
        }]
    }
}

# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------

# SLACK records as net -> corner -> {setup hold}
proc slack_table {path} {
    set table [dict create]
    foreach fields [records $path] {
        if {[lindex $fields 0] eq "SLACK"} {
            lassign $fields - net corner mode setup hold
            dict set table $net $corner [list $setup $hold]
        }
    }
    return $table
}

proc signal_nets {} {
    set names {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            lappend names [$net getName]
        }
    }
    return [lsort $names]
}

proc slack_ok {value} {
    expr {$value eq "inf" || [string is double -strict $value]}
}

# Two slacks agree to seven significant digits, or are both inf
proc same_slack {written expected} {
    if {$written eq "inf" || $expected eq "inf"} {
        return [expr {$written eq $expected}]
    }
    expr {abs($written - $expected) <= 5.0e-7 * abs($expected) + 1e-12}
}

# Text of a fragment with some lines changed; each pair {from to} must
# match a whole line
proc edited {text edits} {
    set lines [split [string trimright $text \n] \n]
    foreach {from to} $edits {
        set index [lsearch -exact $lines $from]
        check {$index >= 0} "no line '$from' to edit"
        if {$to eq ""} {
            set lines [lreplace $lines $index $index]
        } else {
            lset lines $index $to
        }
    }
    return "[join $lines \n]\n"
}

# Export that must fail with nothing written
proc refused_export {name fragments} {
    set out [file join $::folder $name]
    file delete -force $out
    set failed [catch {pgstrap::export -def $out/gcd.def -sidecar $out/gcd.sidecar \
        -mode full -power $::power -slacks $fragments} message]
    check {$failed} "the export accepted the fragment"
    check {![file exists $out/gcd.def] && ![file exists $out/gcd.sidecar]} "a refused export left files"
    puts "     refused: [lindex [split $message \n] 0]"
}

# -----------------------------------------------------------------------------
# Fragment of the session's corner
# -----------------------------------------------------------------------------

set fragment [file join $folder full.slow.sidecar]

test slacks_fragment_records {
    pgstrap::write_slacks -out $fragment -mode full
    set found [records $fragment]
    check {[lrange $found 0 4] eq {{PGSTRAP_SIDECAR 1} {UNITS 1000} {DESIGN gcd} {MODE full} {CORNER slow}}} \
        "head of the fragment: [lrange $found 0 4]"
    set nets {}
    foreach fields [lrange $found 5 end] {
        check {[lindex $fields 0] eq "SLACK" && [llength $fields] == 6} "record '$fields'"
        lassign $fields - net corner mode setup hold
        check {$corner eq "slow" && $mode eq "full"} "record '$fields'"
        check {[slack_ok $setup] && [slack_ok $hold]} "record '$fields'"
        lappend nets $net
    }
    check {[llength $nets] == [llength [lsort -unique $nets]]} "a net has two SLACK records"
    set expected [signal_nets]
    check {[llength $expected] > 100} "the fixture has [llength $expected] signal nets"
    set missing [lmap net $expected { if {$net in $nets} continue; set net }]
    set extra [lmap net $nets { if {$net in $expected} continue; set net }]
    check {[llength $missing] == 0} "signal nets without SLACK: [lrange $missing 0 9]"
    check {[llength $extra] == 0} "SLACK for nets that are not signal nets: [lrange $extra 0 9]"
}

# Every net against the timer's worst pin slack (which get_property rounds to
# six digits), and the worst net of setup and hold against the timer's own
# worst slack to seven digits
test slacks_match_timer {
    pgstrap::write_slacks -out $fragment -mode full
    set table [slack_table $fragment]
    set untimed 0
    foreach name {_001_ _002_ _004_ net86 clknet_0_clk} {
        check {[dict exists $table $name slow]} "no SLACK for $name"
    }
    dict for {name by_corner} $table {
        lassign [dict get $by_corner slow] setup hold
        set worst [dict create max inf min inf]
        foreach pin [get_pins -of_objects [get_nets $name]] {
            foreach side {max min} {
                set value [get_property $pin slack_$side]
                if {$value ne "INF" && ([dict get $worst $side] eq "inf" || $value < [dict get $worst $side])} {
                    dict set worst $side $value
                }
            }
        }
        foreach side {max min} written [list $setup $hold] {
            set timer [dict get $worst $side]
            if {$timer eq "inf"} {
                check {$written eq "inf"} "$name: $side slack $written, the timer has no constrained path"
                incr untimed
            } else {
                check {$written ne "inf" && abs($written - $timer) <= max(6e-6 * abs($timer), 6e-7)} \
                    "$name: $side slack $written, the timer's worst pin slack is $timer"
            }
        }
    }
    check {$untimed > 0} "no untimed net, so inf is untested"

    foreach side {max min} index {0 1} {
        set best inf
        dict for {name by_corner} $table {
            set value [lindex [dict get $by_corner slow] $index]
            if {$value ne "inf" && ($best eq "inf" || $value < $best)} {
                set best $value
            }
        }
        set timer [expr {[sta::worst_slack_cmd $side] * 1e9}]
        check {[same_slack $best $timer]} "worst $side slack written $best, the timer's is [format %.9g $timer]"
    }
}

# A session with both corners, run in its own openroad
test slacks_two_corners_refused {
    set out [file join $folder two_corners.sidecar]
    file delete $out
    set corners [expr {$planted ? "slow" : "slow fast"}]
    set script [write_text [file join $folder two_corners.tcl] [string map [list @corners $corners @out $out] {
        source [file join $::env(PGSTRAP_ROOT) tests tcl common.tcl]
        define_corners @corners
        foreach corner {@corners} {
            set lib [expr {$corner eq "slow" ? "sg13g2_stdcell_slow_1p08V_125C.lib" : "sg13g2_stdcell_fast_1p32V_m40C.lib"}]
            read_liberty -corner $corner [file join $platform lib $lib]
        }
        load_fixture
        foreach corner {@corners} {
            read_spef -corner $corner [file join [file dirname $fixture] 6_final.spef]
        }
        read_sdc [file join [file dirname $fixture] 6_final.sdc]
        set_propagated_clock [all_clocks]
        if {[catch {pgstrap::write_slacks -out @out -mode full} message]} {
            puts "REFUSED $message"
        } else {
            puts "WRITTEN"
        }
    }]]
    set ::env(PGSTRAP_ROOT) $root
    set status [catch {exec [info nameofexecutable] -exit -no_init -threads 1 $script 2>@1} output]
    check {[regexp -line {^REFUSED (.*)$} $output -> message]} "write_slacks with corners {$corners}: [lrange [split $output \n] end-3 end]"
    check {[string first corner $message] >= 0} "message: $message"
    check {![file exists $out]} "a refused write_slacks left $out"
}

# -----------------------------------------------------------------------------
# Export from fragments
# -----------------------------------------------------------------------------

# A fast fragment is made from the slow one with every slack 1 ns higher, so
# that its records cannot come from timing the session
test export_from_fragments {
    pgstrap::write_slacks -out $fragment -mode full
    set lines {}
    foreach fields [records $fragment] {
        switch -- [lindex $fields 0] {
            CORNER { set fields {CORNER fast} }
            SLACK {
                lassign $fields - net corner mode setup hold
                set fields [list SLACK $net fast $mode \
                    [expr {$setup eq "inf" ? "inf" : $setup + 1.0}] [expr {$hold eq "inf" ? "inf" : $hold + 1.0}]]
            }
        }
        lappend lines [join $fields]
    }
    set fast [write_text [file join $folder full.fast.sidecar] "[join $lines \n]\n"]
    set expected [dict merge [slack_table $fragment] {}]
    dict for {net by_corner} [slack_table $fast] {
        dict set expected $net fast [dict get $by_corner fast]
    }

    set sidecar [file join $folder fragments gcd.sidecar]
    set options [list -slacks [list $fragment $fast]]
    if {$planted} {
        set options {}
    }
    pgstrap::export -def [file join $folder fragments gcd.def] -sidecar $sidecar -mode full -power $power {*}$options
    set corners {}
    foreach fields [records $sidecar] {
        if {[lindex $fields 0] eq "CORNER"} {
            lappend corners [lindex $fields 1]
        }
    }
    check {[lsort $corners] eq {fast slow}} "CORNER records $corners"
    set written [slack_table $sidecar]
    check {[lsort [dict keys $written]] eq [lsort [dict keys $expected]]} \
        "[dict size $written] nets in SLACK records, the fragments have [dict size $expected]"
    dict for {net by_corner} $expected {
        foreach corner {slow fast} {
            check {[dict exists $written $net $corner]} "no SLACK $net $corner"
            foreach want [dict get $by_corner $corner] got [dict get $written $net $corner] {
                check {[same_slack $got $want]} "SLACK $net $corner: $got, the fragment has $want"
            }
        }
    }
}

# Without -slacks the one loaded corner is timed, giving the fragment's records
test export_times_loaded_corner {
    pgstrap::write_slacks -out $fragment -mode full
    set reference [slack_table $fragment]
    if {$planted} {
        set net [lindex [dict keys $reference] 0]
        dict set reference $net slow {-1.0 -1.0}
    }
    set sidecar [file join $folder session gcd.sidecar]
    pgstrap::export -def [file join $folder session gcd.def] -sidecar $sidecar -mode full -power $power
    set corners [lmap fields [records $sidecar] { if {[lindex $fields 0] ne "CORNER"} continue; lindex $fields 1 }]
    check {$corners eq {slow}} "CORNER records $corners"
    set written [slack_table $sidecar]
    check {[dict size $written] == [dict size $reference]} "[dict size $written] nets, [dict size $reference] in the fragment"
    dict for {net by_corner} $reference {
        foreach want [dict get $by_corner slow] got [dict get $written $net slow] {
            check {[same_slack $got $want]} "SLACK $net slow: $got, write_slacks gave $want"
        }
    }
}

# -----------------------------------------------------------------------------
# Fragments that the export refuses
# -----------------------------------------------------------------------------

set good_fragment [file join $folder good.sidecar]
pgstrap::[expr {$planted ? "real_write_slacks" : "write_slacks"}] -out $good_fragment -mode full
set good [read_text $good_fragment]
set first_slack [lsearch -inline [split $good \n] {SLACK *}]

proc bad_fragment {name edits} {
    if {$::planted} {
        set edits {}
    }
    write_text [file join $::folder $name.sidecar] [edited $::good $edits]
}

test export_refuses_other_mode {
    refused_export other_mode [list [bad_fragment other_mode {{MODE full} {MODE half}}]]
}

test export_refuses_no_corner {
    refused_export no_corner [list [bad_fragment no_corner {{CORNER slow} {}}]]
}

test export_refuses_version {
    refused_export version [list [bad_fragment version {{PGSTRAP_SIDECAR 1} {PGSTRAP_SIDECAR 2}}]]
}

test export_refuses_no_version {
    refused_export no_version [list [bad_fragment no_version {{PGSTRAP_SIDECAR 1} {}}]]
}

test export_refuses_short_slack {
    refused_export short_slack [list [bad_fragment short_slack [list $first_slack [lrange $first_slack 0 end-1]]]]
}

test export_refuses_slack_number {
    refused_export slack_number [list [bad_fragment slack_number [list $first_slack [lreplace $first_slack 4 4 0.1ns]]]]
}

test export_refuses_other_record {
    refused_export other_record [list [bad_fragment other_record [list $first_slack "$first_slack\nCLOCK_NET clk full"]]]
}

# The refusal holds when the bad fragment comes second
test export_refuses_second_fragment {
    set fragments [list $good_fragment [bad_fragment second {{MODE full} {MODE half}}]]
    if {$planted} {
        set fragments [list $good_fragment]
    }
    refused_export second $fragments
}

# -----------------------------------------------------------------------------
# Seven digits
# -----------------------------------------------------------------------------

# A hold uncertainty of the worst hold slack plus 0.04 ps leaves the worst
# endpoint 0.04 ps short, which must stay negative in both file kinds. The
# timer sums delays in single precision, so slacks of different pins on one
# path differ by a fraction of a femtosecond, and 1 fs is allowed.
test slacks_tiny_negative {
    set worst_hold [expr {[sta::worst_slack_cmd min] * 1e9}]
    check {$worst_hold > 0} "worst hold slack $worst_hold at slow, positive expected"
    set_clock_uncertainty -hold [expr {$worst_hold + 0.00004}] [all_clocks]
    set timer [expr {[sta::worst_slack_cmd min] * 1e9}]
    check {abs($timer + 0.00004) < 1e-6} "worst hold slack $timer after the uncertainty"

    set path [file join $folder tiny.sidecar]
    pgstrap::write_slacks -out $path -mode full
    set lowest inf
    dict for {name by_corner} [slack_table $path] {
        set hold [lindex [dict get $by_corner slow] 1]
        if {$hold ne "inf" && ($lowest eq "inf" || $hold < $lowest)} {
            set lowest $hold
        }
    }
    check {$lowest ne "inf" && $lowest < 0 && abs($lowest - $timer) < 1e-6} "lowest hold SLACK $lowest, the timer's is $timer"

    set timing [file join $folder tiny.timing]
    pgstrap::write_timing -out $timing -mode full
    set lowest inf
    foreach fields [records $timing] {
        if {[lindex $fields 0] eq "ENDPOINT" && [lindex $fields 1] eq "hold" && [lindex $fields 3] ne "inf"} {
            if {$lowest eq "inf" || [lindex $fields 3] < $lowest} {
                set lowest [lindex $fields 3]
            }
        }
    }
    check {$lowest ne "inf" && $lowest < 0 && abs($lowest - $timer) < 1e-6} "lowest hold ENDPOINT $lowest, the timer's is $timer"
    unset_clock_uncertainty -hold [all_clocks]
}

done
