# =============================================================================
# test_open_spots.tcl — signoff's failing instances against the probe's spots
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

set script [file join $root scripts open_spots.tcl]
set base   [file join $root tests cases open_spots]
set tclsh  [lindex [auto_execok tclsh] 0]

# -----------------------------------------------------------------------------
# Case folders
# -----------------------------------------------------------------------------

# Copy of the base case with edits, given per file as pairs {from to} of
# exact text. A pair {+ line} appends a line. An edit whose text is missing
# stops the test, so that no case runs unchanged by mistake. A file edited
# to "" is left out.
proc spots_case {name edits} {
    set folder [file join $::work open_spots $name]
    file delete -force $folder
    file mkdir [file join $folder ir]
    foreach file {probe.report ir/VDD.voltage.csv ir/VSS.voltage.csv} {
        set text [read_text [file join $::base $file]]
        if {[dict exists $edits $file]} {
            foreach {from to} [dict get $edits $file] {
                if {$from eq "+"} {
                    append text "$to\n"
                    continue
                }
                check {[string first $from $text] >= 0} "$file of the base case holds no '$from'"
                set text [string map [list $from $to] $text]
            }
        }
        if {$text ne ""} {
            write_text [file join $folder $file] $text
        }
    }
    return $folder
}

# Exit status and output of one run of the script, in mode full at a share
# of 0.5% (6 mV at 1.2 V) unless the arguments say otherwise
proc open_spots {folder args} {
    check {$::tclsh ne ""} "no tclsh on the path"
    set settings [dict create --mode full --share 0.5]
    foreach {key value} $args {
        dict set settings $key $value
    }
    set command [list $::tclsh $::script --probe [file join $folder probe.report] --ir [file join $folder ir] {*}$settings]
    set status 0
    if {[catch {exec {*}$command 2>@1} output options]} {
        set code [dict get $options -errorcode]
        check {[lindex $code 0] eq "CHILDSTATUS"} "the script did not run: $output"
        set status [lindex $code 2]
    }
    return [list $status $output]
}

proc expect_pass {result} {
    lassign $result status output
    check {$status == 0} "exit status $status, 0 expected: [string trim $output]"
}

# Status 1 and a message naming one of the needles
proc expect_fail {result needles} {
    lassign $result status output
    check {$status == 1} "exit status $status, 1 expected: [string trim $output]"
    set named 0
    foreach needle $needles {
        if {[string first $needle $output] >= 0} {
            set named 1
        }
    }
    check {$named} "the message names none of $needles: [string trim $output]"
}

# An edit that applies only in one of the two modes of the run
proc unless_planted {edits} {
    return [expr {$::planted ? {} : $edits}]
}

proc when_planted {edits} {
    return [expr {$::planted ? $edits : {}}]
}

# -----------------------------------------------------------------------------
# Accepted failures
# -----------------------------------------------------------------------------

# Five instances over 6 mV: in spots open for stack_blocked, no_free_track
# (0.45 um beyond its edge), macro_internal (two terminals) and dont_touch
# (VSS). Instances inside the timing_keepout and iteration_limit spots stay
# under the share. The planted input adds one at 200 um, outside every spot.
test open_spots_accepted {
    set edits [when_planted {ir/VDD.voltage.csv {+ u_out,VDD,Metal1,200.0000,101.8900,1.190000}}]
    expect_pass [open_spots [spots_case accepted $edits]]
}

# Coordinates follow the report's UNITS. With UNITS 2000 and every spot
# doubled the case is the base. The planted input leaves them undoubled.
test open_spots_units {
    set pairs [list "UNITS 1000" "UNITS 2000"]
    if {!$planted} {
        set text [read_text [file join $base probe.report]]
        foreach line [split $text \n] {
            if {[regexp {^SPOT \S+ \S+ \S+ \S+ (\d+) (\d+) (\d+) (\d+) } $line -> x0 y0 x1 y1]} {
                lappend pairs "$x0 $y0 $x1 $y1 " "[expr {2 * $x0}] [expr {2 * $y0}] [expr {2 * $x1}] [expr {2 * $y1}] "
            }
        }
    }
    expect_pass [open_spots [spots_case units [list probe.report $pairs]]]
}

# -----------------------------------------------------------------------------
# Rejected failures
# -----------------------------------------------------------------------------

test open_spots_outside_every_spot {
    set x [expr {$planted ? "130.0000" : "200.0000"}]
    set folder [spots_case outside [list ir/VDD.voltage.csv [list + "u_out,VDD,Metal1,$x,101.8900,1.190000"]]]
    expect_fail [open_spots $folder] u_out
}

# 10 mV inside the spot open for timing_keepout
test open_spots_timing_keepout {
    set edits [list ir/VDD.voltage.csv {u_low3,VDD,Metal1,520.0000,101.8900,1.195000 u_low3,VDD,Metal1,520.0000,101.8900,1.190000}]
    if {$planted} {
        lappend edits probe.report {{open timing_keepout q_c@Metal3} {open stack_blocked q_c@Metal3}}
    }
    expect_fail [open_spots [spots_case timing_keepout $edits]] u_low3
}

test open_spots_iteration_limit {
    set edits [list ir/VDD.voltage.csv {u_low4,VDD,Metal1,720.0000,101.8900,1.196500 u_low4,VDD,Metal1,720.0000,101.8900,1.190000}]
    if {$planted} {
        lappend edits probe.report {{open iteration_limit} {open no_free_track}}
    }
    expect_fail [open_spots [spots_case iteration_limit $edits]] u_low4
}

# A fixed spot and an open current spot accept nothing
test open_spots_fixed_spot {
    set edits [list ir/VDD.voltage.csv {+ u_fixed,VDD,Metal1,920.0000,101.8900,1.190000}]
    if {$planted} {
        lappend edits probe.report {{5.820 fixed -} {5.820 open stack_blocked q_e@Metal2}}
    }
    expect_fail [open_spots [spots_case fixed $edits]] u_fixed
}

test open_spots_current_spot {
    set edits [list ir/VDD.voltage.csv {+ u_current,VDD,Metal1,1120.0000,101.8900,1.190000}]
    if {$planted} {
        lappend edits probe.report {{VDD full current 1100000} {VDD full drop 1100000}}
    }
    expect_fail [open_spots [spots_case current $edits]] u_current
}

# u_edge2 two sites (0.96 um) beyond the no_free_track spot, and 0.5 um
# beyond it, just over one site (0.48 um)
test open_spots_two_sites_out {
    set x [expr {$planted ? "340.4000" : "340.9600"}]
    set folder [spots_case two_sites [list ir/VDD.voltage.csv [list 340.4500 $x]]]
    expect_fail [open_spots $folder] u_edge2
}

test open_spots_one_site_limit {
    set x [expr {$planted ? "340.4500" : "340.5000"}]
    set folder [spots_case one_site [list ir/VDD.voltage.csv [list 340.4500 $x]]]
    expect_fail [open_spots $folder] u_edge2
}

# A VSS instance of 9 mV inside the VDD spot open for stack_blocked
test open_spots_other_net {
    set line u_net,VSS,Metal1,120.0000,101.8900,0.009000
    if {$planted} {
        set edits [list ir/VDD.voltage.csv [list + u_net,VDD,Metal1,120.0000,101.8900,1.191000]]
    } else {
        set edits [list ir/VSS.voltage.csv [list + $line]]
    }
    expect_fail [open_spots [spots_case other_net $edits]] u_net
}

# A VDD instance of 10 mV inside the spot of mode half, judged in mode full
test open_spots_other_mode {
    set edits [list ir/VDD.voltage.csv {+ u_mode,VDD,Metal1,120.0000,501.8900,1.190000}]
    if {$planted} {
        lappend edits probe.report {{SPOT VDD.half.1 VDD half} {SPOT VDD.full.9 VDD full}}
    }
    expect_fail [open_spots [spots_case other_mode $edits]] u_mode
}

# An instance at 1.2 V drops 50 mV from a supply of 1.25 V
test open_spots_supply {
    set folder [spots_case supply {ir/VDD.voltage.csv {+ u_supply,VDD,Metal1,1500.0000,101.8900,1.200000}}]
    set arguments [expr {$planted ? {} : {--supply 1.25}}]
    expect_fail [open_spots $folder {*}$arguments] u_supply
}

# -----------------------------------------------------------------------------
# Inputs that stop the check
# -----------------------------------------------------------------------------

test open_spots_no_report {
    set folder [spots_case no_report {}]
    if {!$planted} {
        file delete [file join $folder probe.report]
    }
    expect_fail [open_spots $folder] probe.report
}

test open_spots_no_units {
    set edits [unless_planted {probe.report {"UNITS 1000\n" ""}}]
    expect_fail [open_spots [spots_case no_units $edits]] UNITS
}

test open_spots_spot_short {
    set edits [unless_planted {probe.report {{SPOT VDD.full.2 VDD full drop 300000 100000 340000 103780} {SPOT VDD.full.2 VDD full drop 300000 100000 340000}}}]
    expect_fail [open_spots [spots_case spot_short $edits]] {SPOT probe.report}
}

test open_spots_spot_coordinate {
    set edits [unless_planted {probe.report {{drop 300000 100000 340000} {drop 300000 100000 34OOOO}}}]
    expect_fail [open_spots [spots_case spot_coordinate $edits]] {SPOT 34OOOO probe.report}
}

# The same fault in the spot of the mode that is not judged
test open_spots_spot_coordinate_other_mode {
    set edits [unless_planted {probe.report {{drop 100000 500000 140000} {drop 100000 500000 14OOOO}}}]
    expect_fail [open_spots [spots_case spot_coordinate_half $edits]] {SPOT 14OOOO probe.report}
}

test open_spots_no_vss_file {
    set edits [unless_planted [list ir/VSS.voltage.csv [list [read_text [file join $base ir VSS.voltage.csv]] ""]]]
    expect_fail [open_spots [spots_case no_vss_file $edits]] VSS
}

test open_spots_no_voltage_file {
    set edits {}
    if {!$planted} {
        foreach net {VDD VSS} {
            lappend edits ir/$net.voltage.csv [list [read_text [file join $base ir $net.voltage.csv]] ""]
        }
    }
    expect_fail [open_spots [spots_case no_voltage_file $edits]] {voltage VDD VSS}
}

test open_spots_unexpected_header {
    set edits [unless_planted {ir/VDD.voltage.csv {{X location,Y location} {X,Y}}}]
    expect_fail [open_spots [spots_case header $edits]] VDD.voltage.csv
}

test open_spots_unparsed_voltage {
    set edits [unless_planted {ir/VSS.voltage.csv {0.009000 0.009OOO}}]
    expect_fail [open_spots [spots_case unparsed_voltage $edits]] VSS.voltage.csv
}

test open_spots_short_line {
    set edits [unless_planted {ir/VDD.voltage.csv {{u_low4,VDD,Metal1,720.0000,101.8900,1.196500} {u_low4,VDD,Metal1,720.0000,1.196500}}}]
    expect_fail [open_spots [spots_case short_line $edits]] VDD.voltage.csv
}

done
