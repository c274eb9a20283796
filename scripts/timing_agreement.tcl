# =============================================================================
# timing_agreement.tcl — the guard's timing against signoff's, per corner
# =============================================================================

package require json

proc usage {} {
    puts stderr "usage: tclsh timing_agreement.tcl --timing DIR --report report.json\
        \[--noise-wns NS\] \[--noise-tns NS\]"
    exit 2
}

proc fail {message} {
    puts "timing agreement: $message"
    exit 1
}

set timing_dir {}
set report_path {}
set noise_wns 0
set noise_tns 0
foreach {key value} $argv {
    switch -- $key {
        --timing    { set timing_dir $value }
        --report    { set report_path $value }
        --noise-wns { set noise_wns $value }
        --noise-tns { set noise_tns $value }
        default     { usage }
    }
}
if {$timing_dir eq "" || $report_path eq "" || [llength $argv] % 2} usage

# -----------------------------------------------------------------------------
# Signoff's figures
# -----------------------------------------------------------------------------

if {![file readable $report_path]} {
    fail "cannot read $report_path"
}
set channel [open $report_path]
set text [read $channel]
close $channel
if {[catch {json::json2dict $text} report]} {
    fail "$report_path is not valid JSON: [lindex [split $report \n] 0]"
}
if {![dict exists $report checks slack items] || ![dict exists $report figures]} {
    fail "$report_path has no slack check or no figures"
}
set figures [dict get $report figures]

# Path checks of each side, as signoff names its items
set classes {setup {setup output_setup recovery} hold {hold output_hold removal}}

# signoff: {mode corner check} -> {failing total}
set signoff [dict create]
foreach item [dict get $report checks slack items] {
    set name [dict get $item name]
    set text [dict get $item text]
    if {![regexp {^([a-z_]+)/([^/]+)/([^/]+)$} $name - kind mode corner]} {
        fail "unparsed slack item '$name'"
    }
    set check {}
    dict for {side kinds} $classes {
        if {$kind in $kinds} {
            set check $side
        }
    }
    if {$check eq ""} continue
    set key [list $mode $corner $check]
    if {![dict exists $signoff $key]} {
        dict set signoff $key {0 0.0 0.0}
    }

    # each item's total is shown to its own digits, so their rounding adds up
    lassign [dict get $signoff $key] failing total shown
    if {[regexp {; ([0-9]+) of [0-9]+ endpoints miss, by ([0-9.]+) ns in all} $text - count sum]} {
        incr failing $count
        set total [expr {$total - $sum}]
        set digits [string length [lindex [split $sum .] 1]]
        set shown [expr {$shown + 0.5 * 10.0 ** -$digits}]
    } elseif {[dict get $item status] ne "pass"} {
        fail "slack item $name fails without an endpoint count: $text"
    }
    dict set signoff $key [list $failing $total $shown]
}

# -----------------------------------------------------------------------------
# The guard's timing files
# -----------------------------------------------------------------------------

set files [lsort [glob -nocomplain -directory $timing_dir *.timing]]
if {![llength $files]} {
    fail "no timing file (*.timing) in $timing_dir"
}

set compared 0
set differ 0
puts [format "%-6s %-6s %-6s %10s %10s %12s %12s %7s %7s  %s" \
    mode corner check worst signoff tns signoff failing signoff verdict]
foreach path $files {
    set mode {}
    set corner {}
    set slacks [dict create setup {} hold {}]
    set channel [open $path]
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        set fields [regexp -all -inline {\S+} $line]
        switch -- [lindex $fields 0] {
            PGSTRAP_TIMING - PATH - "" {}
            MODE     { set mode [lindex $fields 1] }
            CORNER   { set corner [lindex $fields 1] }
            ENDPOINT {
                lassign $fields - check pin slack
                if {[llength $fields] != 4 || $check ni {setup hold}
                    || !([string is double -strict $slack] || $slack eq "inf")} {
                    close $channel
                    fail "$path:$number: malformed ENDPOINT record '$line'"
                }
                if {$slack ne "inf"} {
                    dict lappend slacks $check $slack
                }
            }
            default  { close $channel; fail "$path:$number: unparsed line '$line'" }
        }
    }
    close $channel
    if {$mode eq "" || $corner eq ""} {
        fail "$path has no MODE or CORNER record"
    }

    # signoff's corner of the same side (slow_1p08V_125C for slow)
    set matches [lsearch -all -inline -glob [dict keys $figures] "setup_slack_${mode}_${corner}_*_ns"]
    if {[llength $matches] != 1} {
        fail "$report_path has [llength $matches] setup figures of mode $mode at a '$corner' corner"
    }
    regexp "^setup_slack_${mode}_(.*)_ns\$" [lindex $matches 0] - signoff_corner

    foreach check {setup hold} {
        set figure ${check}_slack_${mode}_${signoff_corner}_ns
        set key [list $mode $signoff_corner $check]
        if {![dict exists $figures $figure] || ![dict exists $signoff $key]} {
            fail "$report_path has no $check figure or items of mode $mode at $signoff_corner"
        }
        set values [dict get $slacks $check]
        if {![llength $values]} {
            fail "$path times no $check endpoint"
        }
        set worst [tcl::mathfunc::min {*}$values]
        set total 0.0
        set failing 0
        foreach value $values {
            if {$value < 0} {
                set total [expr {$total + $value}]
                incr failing
            }
        }
        lassign [dict get $signoff $key] signoff_failing signoff_total shown

        # signoff gives its figures to 1 fs and its total to the digits it shows
        set worst_tolerance [expr {$noise_wns + 2e-6}]
        set total_tolerance [expr {$noise_tns + $shown + 1e-6 * max($failing, 1)}]
        set agree [expr {abs($worst - [dict get $figures $figure]) <= $worst_tolerance
            && abs($total - $signoff_total) <= $total_tolerance && $failing == $signoff_failing}]
        incr compared
        if {!$agree} {
            incr differ
        }
        puts [format "%-6s %-6s %-6s %10.4f %10.4f %12.4f %12.4f %7d %7d  %s" $mode $corner $check \
            $worst [dict get $figures $figure] $total $signoff_total $failing $signoff_failing \
            [expr {$agree ? "agree" : "DIFFER"}]]
    }
}

if {$differ} {
    fail "$differ of $compared mode, corner and check sets differ from signoff's"
}
puts "timing agreement: all $compared mode, corner and check sets agree with signoff's"
