# =============================================================================
# open_spots.tcl — signoff's failing instances against unfixable hot spots
# =============================================================================

proc usage {} {
    puts stderr "usage: tclsh open_spots.tcl --probe REPORT --ir DIR --mode NAME --share PCT \[--supply VOLTS\]"
    exit 2
}

proc fail {message} {
    puts "open spots: $message"
    exit 1
}

set probe {}
set ir {}
set mode {}
set share {}
set supply 1.2
foreach {key value} $argv {
    switch -- $key {
        --probe  { set probe $value }
        --ir     { set ir $value }
        --mode   { set mode $value }
        --share  { set share $value }
        --supply { set supply $value }
        default  { usage }
    }
}
if {$probe eq "" || $ir eq "" || $mode eq "" || ![string is double -strict $share] || [llength $argv] % 2} usage

# Reasons that no timing rule gives: the probe ran without them
set unfixable {stack_blocked no_free_track dont_touch macro_internal}

# -----------------------------------------------------------------------------
# Open hot spots of the probe
# -----------------------------------------------------------------------------

if {![file readable $probe]} {
    fail "cannot read the probe's report $probe"
}
set units {}
set spots {}
set nets [dict create]
set channel [open $probe]
set number 0
while {[gets $channel line] >= 0} {
    incr number
    set fields [regexp -all -inline {\S+} $line]
    switch -- [lindex $fields 0] {
        UNITS {
            set units [lindex $fields 1]
        }
        NET {
            dict set nets [lindex $fields 1] 1
        }
        SPOT {
            lassign $fields - id net spot_mode kind x0 y0 x1 y1 before after limit status reason
            set numbers [expr {[string is integer -strict $x0] && [string is integer -strict $y0]
                && [string is integer -strict $x1] && [string is integer -strict $y1]}]
            if {[llength $fields] < 14 || !$numbers} {
                close $channel
                fail "$probe:$number: malformed SPOT record"
            }
            if {$spot_mode eq $mode && $kind eq "drop" && $status eq "open"} {
                lappend spots [list $id $net $x0 $y0 $x1 $y1 $reason]
            }
        }
    }
}
close $channel
if {![string is integer -strict $units]} {
    fail "$probe has no UNITS record"
}

# -----------------------------------------------------------------------------
# Instances over the share in signoff's voltage files
# -----------------------------------------------------------------------------

set limit [expr {$share / 100.0 * $supply}]
set over 0
set outside 0
if {![dict size $nets]} {
    fail "$probe has no NET record"
}
foreach net [dict keys $nets] {
    set path [file join $ir $net.voltage.csv]
    if {![file readable $path]} {
        fail "no voltage file $path of net $net"
    }
    set channel [open $path]
    gets $channel header
    if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
        close $channel
        fail "$path: unexpected header '$header'"
    }
    set rows {}
    set total 0.0
    set number 1
    while {[gets $channel line] >= 0} {
        incr number
        if {$line eq ""} continue
        lassign [split $line ,] instance terminal layer x y volts
        if {[llength [split $line ,]] != 6 || ![string is double -strict $x] || ![string is double -strict $y]
            || ![string is double -strict $volts]} {
            close $channel
            fail "$path:$number: unparsed line '$line'"
        }
        lappend rows [list $instance $x $y $volts]
        set total [expr {$total + $volts}]
    }
    close $channel
    if {![llength $rows]} {
        fail "$path holds no terminal"
    }

    # a ground net sits near 0 V and a power net near the supply
    set ground [expr {$total / [llength $rows] < $supply / 2.0}]
    foreach row $rows {
        lassign $row instance x y volts
        set drop [expr {$ground ? $volts : $supply - $volts}]
        if {$drop <= $limit} continue
        incr over

        # the instance must lie in an open spot of its net, one site beside at most
        set x [expr {round($x * $units)}]
        set y [expr {round($y * $units)}]
        set margin [expr {round(0.48 * $units)}]
        set held {}
        foreach spot $spots {
            lassign $spot id spot_net x0 y0 x1 y1 reason
            if {$spot_net eq $net && $x >= $x0 - $margin && $x <= $x1 + $margin
                && $y >= $y0 - $margin && $y <= $y1 + $margin
                && ($held eq "" || $reason in $unfixable)} {
                set held $spot
            }
        }
        if {$held eq "" || [lindex $held 6] ni $unfixable} {
            incr outside
            if {$outside <= 10} {
                set where [expr {$held eq "" ? "in no open hot spot of the probe" :
                    "in hot spot [lindex $held 0], open for [lindex $held 6]"}]
                puts [format "open spots: %s %s %.2f mV at (%.3f %.3f) um, %s" $net $instance \
                    [expr {$drop * 1e3}] [expr {$x / double($units)}] [expr {$y / double($units)}] $where]
            }
        }
    }
}

foreach spot $spots {
    lassign $spot id net x0 y0 x1 y1 reason
    puts [format "open spots: probe leaves %s open for %s, (%.3f %.3f) to (%.3f %.3f) um" $id $reason \
        [expr {$x0 / double($units)}] [expr {$y0 / double($units)}] [expr {$x1 / double($units)}] [expr {$y1 / double($units)}]]
}
if {$outside} {
    fail "$outside of $over instances over $share% in mode $mode lie outside every hot spot that the probe shows unfixable"
}
puts "open spots: all $over instances over $share% in mode $mode lie in hot spots that the probe shows unfixable"
