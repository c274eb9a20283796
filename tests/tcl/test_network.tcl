# =============================================================================
# test_network.tcl — pgstrap::write_network and its refusals
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

read_liberty [file join $platform lib sg13g2_stdcell_slow_1p08V_125C.lib]
load_fixture

set tech_lef [file join $platform lef sg13g2_tech.lef]
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Helpers
# -----------------------------------------------------------------------------

proc written {folder} {
    lsort [lmap path [glob -nocomplain -type f -directory $folder *] { file tail $path }]
}

proc layer_ohms {} {
    set ohms [dict create]
    foreach layer [[ord::get_db_tech] getLayers] {
        dict set ohms [$layer getName] [$layer getResistance]
    }
    return $ohms
}

set flow_ohms [layer_ohms]

# A run into an empty folder that must fail with the message and write no
# file. Returns the message.
proc refused {name options needle} {
    set folder [file join $::work network $name]
    file delete -force $folder
    set failed [catch {pgstrap::write_network -dir $folder {*}$options} message]
    check {$failed} "the command accepted $options"
    check {[string match "pgstrap::write_network: *" $message]} "message does not start with the command: $message"
    check {[string first $needle $message] >= 0} "message does not name '$needle': $message"
    check {[llength [written $folder]] == 0} "a refused run left [written $folder]"
    puts "     refused: $message"
    return $message
}

# -----------------------------------------------------------------------------
# Files of both supply nets
# -----------------------------------------------------------------------------

# The planted fault writes the terminals without their NET record
if {$planted} {
    rename pgstrap::write_file pgstrap::real_write_file
    proc pgstrap::write_file {path lines} {
        if {[string match *.terminals $path]} {
            set lines [lsearch -all -inline -not -glob $lines {NET *}]
        }
        pgstrap::real_write_file $path $lines
    }
}

test network_files {
    set folder [file join $work network files]
    file delete -force $folder
    set started [clock milliseconds]
    pgstrap::write_network -dir $folder -lef $tech_lef
    puts "     write_network took [expr {([clock milliseconds] - $started) / 1000.0}] s"
    set expected {VDD.network VDD.terminals VDD.voltage.csv VSS.network VSS.terminals VSS.voltage.csv}
    check {[written $folder] eq $expected} "files [written $folder], expected $expected"

    foreach name {VDD VSS} {
        set nodes [dict create]
        set resistors 0
        set sources 0
        set last ""
        foreach fields [records [file join $folder $name.network]] {
            switch -glob -- [lindex $fields 0] {
                R* {
                    incr resistors
                    dict set nodes [lindex $fields 1] 1
                    dict set nodes [lindex $fields 2] 1
                }
                V* { incr sources }
            }
            set last [lindex $fields 0]
        }
        check {$resistors > 0 && $sources > 0} "$name.network has $resistors resistors and $sources sources"
        check {$last eq ".END"} "$name.network ends in '$last', not .END"

        # One TERMINAL for every instance terminal of the net, on a node of the network
        set found [records [file join $folder $name.terminals]]
        check {[lrange $found 0 1] eq [list {PGSTRAP_TERMINALS 1} [list NET $name]]} \
            "$name.terminals begins with [lrange $found 0 1]"
        set pins {}
        foreach fields [lrange $found 2 end] {
            check {[lindex $fields 0] eq "TERMINAL" && [llength $fields] == 4} "$name.terminals record '$fields'"
            lassign $fields - instance pin node
            check {[dict exists $nodes $node]} "$name.terminals: $instance $pin on $node, which is no node of the network"
            lappend pins [list $instance $pin]
        }
        set expected [lsort [lmap term [[$block findNet $name] getITerms] {
            list [[$term getInst] getName] [[$term getMTerm] getName]
        }]]
        check {[llength $expected] > 1000} "the fixture has [llength $expected] terminals on $name"
        check {[lsort $pins] eq $expected} \
            "$name.terminals has [llength $pins] terminals, the net [llength $expected]"

        set lines [split [string trim [read_text [file join $folder $name.voltage.csv]]] \n]
        check {[llength $lines] == [llength $expected] + 1} "$name.voltage.csv has [llength $lines] lines"
    }
}

if {$planted} {
    rename pgstrap::write_file {}
    rename pgstrap::real_write_file pgstrap::write_file
}

# -----------------------------------------------------------------------------
# Refusals
# -----------------------------------------------------------------------------

# A power net with a Metal5 stripe and no block terminal. The planted input
# has no such net.
set supplies {VDD 1.2 VSS 0}
if {!$planted} {
    lappend supplies VDD_AUX 1.2
    set aux [odb::dbNet_create $block VDD_AUX]
    $aux setSigType POWER
    $aux setSpecial
    set stripe [odb::dbSWire_create $aux ROUTED]
    odb::dbSBox_create $stripe [[ord::get_db_tech] findLayer Metal5] 10000 2000 30000 3600 STRIPE 1
}

test network_supply_without_pin {
    refused without_pin [list -lef $tech_lef -supplies $supplies] "supply net VDD_AUX has no block pin to feed it"
}

if {!$planted} {
    odb::dbNet_destroy $aux
}

# A -supplies entry for a net that the database lacks
set supplies {VDD 1.2 VSS 0 VDD_NONE 1.2}
if {$planted} {
    set supplies {VDD 1.2 VSS 0}
}

test network_supplies_unknown_net {
    refused unknown_net [list -lef $tech_lef -supplies $supplies] "-supplies names VDD_NONE, which is no supply net"
}

# VDD is a power net that -supplies leaves out
set supplies {VSS 0}
if {$planted} {
    set supplies {VDD 1.2 VSS 0}
}

test network_supply_without_voltage {
    refused without_voltage [list -lef $tech_lef -supplies $supplies] "supply net VDD has no voltage"
}

# The fixture's layer resistances are the flow's, not the LEF's, so a
# refusal that sets the LEF's first is seen here. A good run has set the
# LEF's already, and the flow's are put back.
test network_refusal_keeps_database {
    dict for {name ohms} $flow_ohms {
        [[ord::get_db_tech] findLayer $name] setResistance $ohms
    }
    set before [layer_ohms]
    check {[dict get $before Metal1] != 0.135} "Metal1 has the LEF's 0.135 ohm already, so the check is void"
    refused keeps_database [list -lef $tech_lef -supplies $supplies] "supply net VDD has no voltage"
    set changed {}
    dict for {name ohms} [layer_ohms] {
        if {$ohms != [dict get $before $name]} {
            lappend changed "$name [dict get $before $name] -> $ohms"
        }
    }
    check {[llength $changed] == 0} "a refused run changed layer resistances: [join $changed {, }]"
}

# -----------------------------------------------------------------------------
# Technology LEF
# -----------------------------------------------------------------------------

set missing_lef [file join $work network absent.lef]
set cell_lef [file join $platform lef sg13g2_stdcell.lef]
if {$planted} {
    set missing_lef $tech_lef
    set cell_lef $tech_lef
}

test network_lef_missing {
    refused lef_missing [list -lef $missing_lef] $missing_lef
}

test network_lef_without_resistance {
    refused lef_cells [list -lef $cell_lef] "$cell_lef gives no layer a RESISTANCE"
}

done
