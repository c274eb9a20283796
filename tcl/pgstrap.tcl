# =============================================================================
# pgstrap.tcl — export, apply and timing guard of pgstrap in openroad
# =============================================================================

package provide pgstrap 1.0

namespace eval pgstrap {
    namespace export export write_network apply write_slacks write_timing guard
}

# -----------------------------------------------------------------------------
# Common
# -----------------------------------------------------------------------------

# Options as a dict, checked against the known and required keys
proc pgstrap::options {command arguments known required} {
    if {[llength $arguments] % 2} {
        error "$command: options come in pairs (-key value): $arguments"
    }
    set options [dict create]
    foreach {key value} $arguments {
        if {$key ni $known} {
            error "$command: unknown option $key (known: [join $known {, }])"
        }
        dict set options $key $value
    }
    foreach key $required {
        if {![dict exists $options $key]} {
            error "$command: $key is required"
        }
    }
    return $options
}

proc pgstrap::block {command} {
    set chip [[ord::get_db] getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
        error "$command: no design is loaded"
    }
    return [$chip getBlock]
}

proc pgstrap::is_supply {net} {
    expr {[$net getSigType] in {POWER GROUND}}
}

proc pgstrap::read_lines {command path} {
    if {![file readable $path]} {
        error "$command: cannot read $path"
    }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return [split $text \n]
}

# Written to a temporary name first, so that a failed run leaves no file
proc pgstrap::write_file {path lines} {
    file mkdir [file dirname $path]
    set channel [open $path.tmp w]
    puts $channel [join $lines \n]
    close $channel
    file rename -force $path.tmp $path
}

proc pgstrap::is_integer {text} {
    regexp {^-?[0-9]+$} $text
}

proc pgstrap::is_number {text} {
    regexp {^[-+]?([0-9]+\.?[0-9]*|\.[0-9]+)([eE][-+]?[0-9]+)?$} $text
}

# Seven digits, because a fixed 0.1 ps rounds a slack of -0.04 ps to zero
# and loses a failing endpoint that signoff counts
proc pgstrap::ns {seconds} {
    if {abs($seconds) >= 1e20} {
        return inf
    }
    format %.7g [expr {$seconds * 1e9}]
}

# The flat database net of a timer pin, or NULL
proc pgstrap::db_net {pin} {
    if {[$pin is_top_level_port]} {
        set term [sta::sta_to_db_port [$pin port]]
    } else {
        set term [sta::sta_to_db_pin $pin]
    }
    if {$term eq "NULL" || $term eq ""} {
        return NULL
    }
    return [$term getNet]
}

# -----------------------------------------------------------------------------
# Export
# -----------------------------------------------------------------------------

proc pgstrap::export {args} {
    set command pgstrap::export
    set options [options $command $args \
        {-def -sidecar -mode -power -feeds -clock_nets -supplies -slacks -network} \
        {-def -sidecar -mode -power}]
    set feeds     [expr {[dict exists $options -feeds] ? [dict get $options -feeds] : "auto"}]
    set clocks    [expr {[dict exists $options -clock_nets] ? [dict get $options -clock_nets] : "auto"}]
    set supplies  [expr {[dict exists $options -supplies] ? [dict get $options -supplies] : {VDD 1.2 VSS 0}}]
    set mode      [dict get $options -mode]
    set block     [block $command]
    set units     [$block getDbUnitsPerMicron]
    set tech      [[ord::get_db] getTech]

    if {![regexp {^[A-Za-z0-9_.-]+$} $mode]} {
        error "$command: mode name '$mode' must be one word of letters, digits, '_', '.' or '-'"
    }
    if {[llength $supplies] % 2} {
        error "$command: -supplies takes net and voltage pairs: $supplies"
    }
    dict for {name volts} $supplies {
        if {![is_number $volts]} {
            error "$command: -supplies: voltage '$volts' of $name is not a number"
        }
    }

    # Supply nets
    set records [list "PGSTRAP_SIDECAR 1" "UNITS $units" "DESIGN [$block getName]"]
    set voltage [dict create]
    foreach net [$block getNets] {
        if {![is_supply $net]} continue
        set name [$net getName]
        if {[dict exists $supplies $name]} {
            set volts [dict get $supplies $name]
        } elseif {[$net getSigType] eq "GROUND"} {
            set volts 0
        } else {
            error "$command: supply net $name has no voltage; give it with -supplies"
        }
        if {[$net getSigType] eq "POWER" && $volts <= 0} {
            error "$command: power net $name is given $volts V"
        }
        dict set voltage $name $volts
        lappend records "SUPPLY $name [$net getSigType] $volts"
    }
    dict for {name volts} $supplies {
        if {![dict exists $voltage $name]} {
            error "$command: -supplies names $name, which is no supply net of the database"
        }
    }

    # Feeds
    set fed [dict create]
    if {$feeds eq "auto"} {
        foreach net [$block getNets] {
            if {![is_supply $net]} continue
            foreach term [$net getBTerms] {
                foreach pin [$term getBPins] {
                    foreach box [$pin getBoxes] {
                        if {[$box getTechLayer] eq "NULL"} continue
                        lappend records [format "FEED %s %s %d %d %d %d" [$net getName] \
                            [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                        dict set fed [$net getName] 1
                    }
                }
            }
        }
    } else {
        # Given feeds are in microns: net layer x0 y0 x1 y1
        foreach feed $feeds {
            if {[llength $feed] != 6} {
                error "$command: -feeds entry '$feed' is not {net layer x0 y0 x1 y1}"
            }
            lassign $feed name layer x0 y0 x1 y1
            if {![dict exists $voltage $name]} {
                error "$command: -feeds entry '$feed' names $name, which is no supply net"
            }
            set techlayer [$tech findLayer $layer]
            if {$techlayer eq "NULL" || [$techlayer getType] ne "ROUTING"} {
                error "$command: -feeds entry '$feed' names $layer, which is no routing layer"
            }
            set box {}
            foreach value [list $x0 $y0 $x1 $y1] {
                if {![is_number $value]} {
                    error "$command: -feeds entry '$feed' has '$value', which is not a number"
                }
                lappend box [expr {round($value * $units)}]
            }
            lassign $box x0 y0 x1 y1
            if {$x0 >= $x1 || $y0 >= $y1} {
                error "$command: -feeds entry '$feed' is an empty rectangle"
            }
            lappend records "FEED $name $layer $x0 $y0 $x1 $y1"
            dict set fed $name 1
        }
    }
    dict for {name volts} $voltage {
        if {![dict exists $fed $name]} {
            error "$command: supply net $name has no feed (no block pin); give its feeds with -feeds"
        }
    }

    # openroad's network of each supply net, by paths from the sidecar's folder
    if {[dict exists $options -network]} {
        set folder [file normalize [dict get $options -network]]
        set from [file dirname [file normalize [dict get $options -sidecar]]]
        dict for {name volts} $voltage {
            foreach suffix {network terminals} {
                if {![file readable [file join $folder $name.$suffix]]} {
                    error "$command: no $name.$suffix in $folder; write it with pgstrap::write_network"
                }
            }
            lappend records "NETWORK $name [relative $from $folder/$name.network] [relative $from $folder/$name.terminals]"
        }
    }

    # Mode, corners and net slacks
    lappend records "MODE $mode"
    set corners [sta::scenes]
    if {![llength $corners]} {
        error "$command: no timing corner is loaded; read Liberty, parasitics and the SDC first"
    }
    if {[dict exists $options -slacks]} {
        foreach path [dict get $options -slacks] {
            lappend records {*}[read_slacks $command $path $mode]
        }
    } else {
        lappend records {*}[slack_records $block $corners $mode]
    }

    # Instance currents
    set currents [currents $command $block [dict get $options -power] $voltage]
    foreach {name amps} $currents {
        lappend records "CURRENT $name $mode $amps"
    }

    # Clock network
    if {$clocks eq "auto"} {
        set clock_nets [clock_network]
    } else {
        set clock_nets {}
        foreach name $clocks {
            set net [$block findNet $name]
            if {$net eq "NULL" || [is_supply $net]} {
                error "$command: -clock_nets names $name, which is no signal net of the database"
            }
            lappend clock_nets $name
        }
    }
    foreach name [lsort -unique $clock_nets] {
        lappend records "CLOCK_NET $name $mode"
    }

    # Dont-touch regions and instances
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            lappend records [format "DONT_TOUCH %d %d %d %d region:%s" \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$region getName]]
        }
    }
    foreach inst [$block getInsts] {
        if {![$inst isDoNotTouch]} continue
        set box [$inst getBBox]
        lappend records [format "DONT_TOUCH %d %d %d %d dont_touch:%s" \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
    }

    file mkdir [file dirname [dict get $options -def]]
    write_def [dict get $options -def]
    write_file [dict get $options -sidecar] $records
    puts "pgstrap::export: [llength $records] records in [dict get $options -sidecar]"
}

# Path of a file from a folder, both absolute
proc pgstrap::relative {folder path} {
    set from [file split $folder]
    set to [file split $path]
    set common 0
    while {$common < [llength $from] && [lindex $from $common] eq [lindex $to $common]} {
        incr common
    }
    set parts [lrepeat [expr {[llength $from] - $common}] ..]
    lappend parts {*}[lrange $to $common end]
    file join {*}$parts
}

# Ohms a square or a cut, from the technology LEF, because a flow's
# set_layer_rc changes the database's values and signoff reads the LEF's
proc pgstrap::lef_resistances {command path} {
    set ohms [dict create]
    set layer {}
    foreach line [read_lines $command $path] {
        set fields [regexp -all -inline {\S+} [lindex [split $line #] 0]]
        switch -- [lindex $fields 0] {
            LAYER {
                # a via's geometry names its layers with a semicolon, a layer's own block without
                if {[llength $fields] == 2} {
                    set layer [lindex $fields 1]
                }
            }
            END {
                if {[lindex $fields 1] eq $layer} {
                    set layer {}
                }
            }
            RESISTANCE {
                set value [lindex $fields end-1]
                if {$layer ne "" && [is_number $value]} {
                    dict set ohms $layer $value
                }
            }
        }
    }
    if {![dict size $ohms]} {
        error "$command: $path gives no layer a RESISTANCE"
    }
    return $ohms
}

# -----------------------------------------------------------------------------
# Network
# -----------------------------------------------------------------------------

# openroad's resistive network of every supply net, as signoff's drop
# analysis builds it, with the node of each instance terminal. The layer
# resistances are set in the session only, and the database is not written.
proc pgstrap::write_network {args} {
    set command pgstrap::write_network
    set options [options $command $args {-dir -lef -supplies} {-dir -lef}]
    set supplies [expr {[dict exists $options -supplies] ? [dict get $options -supplies] : {VDD 1.2 VSS 0}}]
    set block [block $command]
    set tech [[ord::get_db] getTech]
    set units [$block getDbUnitsPerMicron]
    set folder [dict get $options -dir]
    set resistances [lef_resistances $command [dict get $options -lef]]

    # Every input is checked before the session's layers and nets are set
    set nets {}
    foreach net [$block getNets] {
        if {![is_supply $net]} continue
        set name [$net getName]
        if {[dict exists $supplies $name]} {
            set volts [dict get $supplies $name]
        } elseif {[$net getSigType] eq "GROUND"} {
            set volts 0
        } else {
            error "$command: supply net $name has no voltage; give it with -supplies"
        }
        if {![llength [$net getBTerms]]} {
            error "$command: supply net $name has no block pin to feed it"
        }
        dict set nets $name $volts
    }
    if {[dict exists $options -supplies]} {
        dict for {name volts} $supplies {
            if {![dict exists $nets $name]} {
                error "$command: -supplies names $name, which is no supply net of the database"
            }
        }
    }

    file mkdir $folder
    dict for {name value} $resistances {
        set layer [$tech findLayer $name]
        if {$layer ne "NULL"} {
            $layer setResistance $value
        }
    }
    dict for {name volts} $nets {
        set_pdnsim_net_voltage -net $name -voltage $volts
    }

    # The writer looks up a current for every terminal and stops half way
    # through the file when an instance has none, so every instance gets 0 W.
    set scene [sta::cmd_scene]
    foreach inst [$block getInsts] {
        psm::set_inst_power $inst $scene 0
    }

    foreach name [dict keys $nets] {
        set started [clock milliseconds]
        set stem [file join $folder $name]
        file delete -force $stem.network $stem.terminals $stem.voltage.csv
        analyze_power_grid -net $name -voltage_file $stem.voltage.csv
        write_pg_spice -net $name $stem.network
        set resistors 0
        set sources 0
        set ended 0
        foreach line [read_lines $command $stem.network] {
            switch -glob -- $line {
                R*   { incr resistors }
                V*   { incr sources }
                .END { set ended 1 }
            }
        }
        if {!$resistors || !$sources || !$ended} {
            error "$command: $stem.network of $name is not whole ($resistors resistors, $sources sources,\
                [expr {$ended ? "" : "no "}].END)"
        }

        # Terminals, named as the network names their nodes
        set records [list "PGSTRAP_TERMINALS 1" "NET $name"]
        set lines [read_lines $command $stem.voltage.csv]
        if {[lindex $lines 0] ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
            error "$command: $stem.voltage.csv does not begin with the expected header: [lindex $lines 0]"
        }
        foreach line [lrange $lines 1 end] {
            if {$line eq ""} continue
            lassign [split $line ,] instance terminal layer x y
            lappend records [format "TERMINAL %s %s ITermNode_%s_%d_%d" $instance $terminal $layer \
                [expr {round($x * $units)}] [expr {round($y * $units)}]]
        }
        write_file $stem.terminals $records
        puts "pgstrap::write_network: $name, $resistors resistors and [expr {[llength $records] - 2}] terminals\
            in [expr {([clock milliseconds] - $started) / 1000.0}] s"
    }
}

# CORNER and SLACK records of the loaded corners
proc pgstrap::slack_records {block corners mode} {
    set started [clock milliseconds]
    set records {}
    foreach corner $corners {
        lappend records "CORNER $corner"
    }
    set slacks [slacks $corners]
    foreach net [$block getNets] {
        if {[is_supply $net]} continue
        set name [$net getName]
        foreach corner $corners {
            set setup inf
            set hold inf
            if {[dict exists $slacks $name $corner max]} {
                set setup [ns [dict get $slacks $name $corner max]]
            }
            if {[dict exists $slacks $name $corner min]} {
                set hold [ns [dict get $slacks $name $corner min]]
            }
            lappend records "SLACK $name $corner $mode $setup $hold"
        }
    }
    puts "pgstrap: slacks of [dict size $slacks] timed nets in [expr {([clock milliseconds] - $started) / 1000.0}] s"
    return $records
}

# CORNER and SLACK records of a slack file, which must be of the given mode
proc pgstrap::read_slacks {command path mode} {
    set records {}
    set header 0
    set corner {}
    set number 0
    foreach line [read_lines $command $path] {
        incr number
        set fields [regexp -all -inline {\S+} [lindex [split $line #] 0]]
        if {![llength $fields]} continue
        set where "$path:$number"
        if {!$header} {
            if {$fields ne {PGSTRAP_SIDECAR 1}} {
                error "$command: $where: the first record must be 'PGSTRAP_SIDECAR 1'"
            }
            set header 1
            continue
        }
        switch -- [lindex $fields 0] {
            UNITS - DESIGN {}
            MODE {
                if {[lindex $fields 1] ne $mode} {
                    error "$command: $where: slacks of mode [lindex $fields 1], where the export is of mode $mode"
                }
            }
            CORNER {
                set corner [lindex $fields 1]
                lappend records "CORNER $corner"
            }
            SLACK {
                lassign $fields - name slack_corner slack_mode setup hold
                if {[llength $fields] != 6 || $slack_mode ne $mode || $slack_corner ne $corner
                    || !([is_number $setup] || $setup eq "inf") || !([is_number $hold] || $hold eq "inf")} {
                    error "$command: $where: malformed SLACK record, or not of mode $mode and corner '$corner'"
                }
                lappend records [join $fields]
            }
            default {
                error "$command: $where: unexpected record '[lindex $fields 0]' in a slack file"
            }
        }
    }
    if {$corner eq ""} {
        error "$command: $path holds no CORNER record"
    }
    return $records
}

# Instance currents from a power table of signoff's power check. The table
# names instances without escapes, so they are matched on that form and
# written with the database's own names, which are the DEF's.
proc pgstrap::currents {command block path voltage} {
    set lines [read_lines $command $path]
    set header [split [lindex $lines 0] \t]
    set name_column [lsearch -exact $header instance]
    set total_column [lsearch -exact $header total_w]
    if {$name_column < 0 || $total_column < 0} {
        error "$command: $path:1: the header has no 'instance' and 'total_w' columns: [lindex $lines 0]"
    }

    set by_name [dict create]
    foreach inst [$block getInsts] {
        set plain [string map {\\ {}} [$inst getName]]
        if {[dict exists $by_name $plain]} {
            dict set by_name $plain AMBIGUOUS
        } else {
            dict set by_name $plain $inst
        }
    }

    set currents {}
    set number 1
    foreach line [lrange $lines 1 end] {
        incr number
        if {[string trim $line] eq ""} continue
        set fields [split $line \t]
        if {[llength $fields] != [llength $header]} {
            error "$command: $path:$number: [llength $fields] fields, the header has [llength $header]"
        }
        set name [lindex $fields $name_column]
        set watts [lindex $fields $total_column]
        # The power table gives some antenna diodes a few pW below zero, which
        # is rounding in the timer, so anything above -1 nW counts as no power.
        if {![is_number $watts] || $watts < -1e-9} {
            error "$command: $path:$number: field total_w '$watts' is not a power"
        }
        if {$watts < 0} { set watts 0 }
        if {![dict exists $by_name $name]} {
            error "$command: $path:$number: instance $name is not in the database"
        }
        set inst [dict get $by_name $name]
        if {$inst eq "AMBIGUOUS"} {
            error "$command: $path:$number: instance $name matches more than one database instance"
        }
        # An instance with no power is still written, because it may draw
        # current in another mode and the engine wants a record in every mode.
        if {$watts == 0 && ![$inst isPlaced]} continue
        if {![$inst isPlaced]} {
            error "$command: $path:$number: instance [$inst getName] draws current but is not placed"
        }
        set volts {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ne "POWER" || [$iterm getNet] eq "NULL"} continue
            set supply [[$iterm getNet] getName]
            if {[dict exists $voltage $supply]} {
                lappend volts [dict get $voltage $supply]
            }
        }
        set volts [lsort -unique -real $volts]
        if {[llength $volts] != 1 && $watts == 0} continue
        if {[llength $volts] != 1} {
            error "$command: $path:$number: instance [$inst getName] has [llength $volts] supply voltages on its power pins, pgstrap takes exactly one"
        }
        lappend currents [$inst getName] [format %.6e [expr {$watts / $volts}]]
    }
    return $currents
}

# Worst slack of each net's pins, per corner: {net {corner {max s min s}}}.
# The pin slack property is the worst over every loaded corner, so the
# paths at each vertex are read instead, and their tag names the corner.
proc pgstrap::slacks {corners} {
    sta::find_requireds
    set slacks [dict create]
    set pins {}
    foreach inst [sta::network_leaf_instances] {
        set iterator [$inst pin_iterator]
        while {[$iterator has_next]} {
            lappend pins [$iterator next]
        }
        $iterator finish
    }
    foreach port [get_ports -quiet *] {
        lappend pins [sta::get_port_pin $port]
    }

    foreach pin $pins {
        set net [db_net $pin]
        if {$net eq "NULL" || [is_supply $net]} continue
        set name [$net getName]
        foreach vertex [$pin vertices] {
            foreach side {max min} {
                foreach edge {rise fall} {
                    set iterator [$vertex path_iterator $edge $side]
                    while {[$iterator has_next]} {
                        set path [$iterator next]
                        set slack [$path slack]
                        if {abs($slack) >= 1e20} continue
                        set corner [lindex [$path tag] 1]
                        if {$corner ni $corners} {
                            $iterator finish
                            error "pgstrap: cannot read the corner of a timer path at [get_full_name $pin] (tag '[$path tag]')"
                        }
                        if {![dict exists $slacks $name $corner $side]
                            || $slack < [dict get $slacks $name $corner $side]} {
                            dict set slacks $name $corner $side $slack
                        }
                    }
                    $iterator finish
                }
            }
        }
    }
    return $slacks
}

# Nets of the clock network in the loaded mode, with the nets that lead a
# generated clock's source back to its master's network (a divider's
# register output ahead of the gate that carries the generated clock)
proc pgstrap::clock_network {} {
    set names {}
    set known [dict create]
    foreach net [sta::find_all_clk_nets] {
        lappend names [$net getName]
        dict set known [$net getName] 1
    }
    set registers [dict create]
    foreach inst [all_registers -cells] {
        dict set registers [get_full_name $inst] 1
    }

    # Back from a generated clock's source, through gates and through a
    # register's clock pin only, for a few levels
    foreach clock [all_clocks] {
        if {![get_property $clock is_generated]} continue
        set waiting [get_property $clock sources]
        for {set depth 0} {$depth < 4 && [llength $waiting]} {incr depth} {
            set next {}
            foreach pin $waiting {
                if {[$pin is_top_level_port]} continue
                set inst [$pin instance]
                set register [dict exists $registers [get_full_name $inst]]
                foreach input [get_pins -of_objects $inst -filter "direction == input"] {
                    if {$register && ![get_property $input is_register_clock]} continue
                    set net [db_net $input]
                    if {$net eq "NULL" || [is_supply $net] || [dict exists $known [$net getName]]} continue
                    dict set known [$net getName] 1
                    lappend names [$net getName]
                    set iterator [[$input net] connected_pin_iterator]
                    while {[$iterator has_next]} {
                        set other [$iterator next]
                        if {[$other is_leaf] && [$other is_driver]} {
                            lappend next $other
                        }
                    }
                    $iterator finish
                }
            }
            set waiting $next
        }
    }
    return $names
}

# -----------------------------------------------------------------------------
# Apply
# -----------------------------------------------------------------------------

proc pgstrap::apply {args} {
    set command pgstrap::apply
    set options [options $command $args {-changes} {-changes}]
    set path [dict get $options -changes]
    set block [block $command]
    set tech [[ord::get_db] getTech]
    set lines [read_lines $command $path]
    set die [$block getDieArea]

    # Check every record
    set errors {}
    set groups [dict create]
    set wires {}
    set vias {}
    set seen [dict create]
    set number 0
    foreach line $lines {
        incr number
        set fields [regexp -all -inline {\S+} [lindex [split $line #] 0]]
        if {![llength $fields]} continue
        set where "$path:$number"
        set record [lindex $fields 0]
        if {![dict exists $seen version]} {
            if {$fields ne {PGSTRAP_CHANGES 1}} {
                lappend errors "$where: the first record must be 'PGSTRAP_CHANGES 1', found '[join $fields]'"
                break
            }
            dict set seen version $number
            continue
        }
        switch -- $record {
            UNITS {
                if {[llength $fields] != 2 || ![is_integer [lindex $fields 1]]} {
                    lappend errors "$where: malformed UNITS record, expected 'UNITS <dbu_per_um>'"
                } elseif {[lindex $fields 1] != [$block getDbUnitsPerMicron]} {
                    lappend errors "$where: UNITS [lindex $fields 1] differs from the database's [$block getDbUnitsPerMicron]"
                } elseif {[dict exists $seen UNITS]} {
                    lappend errors "$where: second UNITS record"
                }
                dict set seen UNITS $number
            }
            DESIGN {
                if {[llength $fields] != 2} {
                    lappend errors "$where: malformed DESIGN record, expected 'DESIGN <name>'"
                } elseif {[lindex $fields 1] ne [$block getName]} {
                    lappend errors "$where: DESIGN [lindex $fields 1] differs from the database's [$block getName]"
                } elseif {[dict exists $seen DESIGN]} {
                    lappend errors "$where: second DESIGN record"
                }
                dict set seen DESIGN $number
            }
            GROUP {
                if {[llength $fields] != 4} {
                    lappend errors "$where: malformed GROUP record, expected 'GROUP <group> <kind> <spot>'"
                    continue
                }
                lassign $fields - group kind spot
                if {![regexp {^g[0-9]+$} $group]} {
                    lappend errors "$where: field group '$group' is not 'g' followed by digits"
                } elseif {[dict exists $groups $group]} {
                    lappend errors "$where: group $group is opened twice"
                } elseif {$kind ni {strap stack reinforce macro_feed}} {
                    lappend errors "$where: field kind '$kind' is none of strap, stack, reinforce, macro_feed"
                } else {
                    dict set groups $group net {}
                }
            }
            WIRE {
                if {[llength $fields] != 8} {
                    lappend errors "$where: malformed WIRE record, [llength $fields] fields, expected 8\
                        ('WIRE <group> <net> <layer> <x0> <y0> <x1> <y1>')"
                    continue
                }
                lassign $fields - group name layer x0 y0 x1 y1
                set problem [check_shape $block $groups $group $name]
                if {$problem ne ""} {
                    lappend errors "$where: $problem"
                    continue
                }
                dict set groups $group net $name
                set techlayer [$tech findLayer $layer]
                if {$techlayer eq "NULL"} {
                    lappend errors "$where: layer $layer is not in the technology"
                    continue
                }
                if {[$techlayer getType] ne "ROUTING"} {
                    lappend errors "$where: layer $layer is not a routing layer"
                    continue
                }
                set problem [check_numbers {x0 y0 x1 y1} [list $x0 $y0 $x1 $y1]]
                if {$problem ne ""} {
                    lappend errors "$where: $problem"
                    continue
                }
                if {$x0 >= $x1 || $y0 >= $y1} {
                    lappend errors "$where: rectangle ($x0 $y0) ($x1 $y1) is empty or its corners are swapped"
                    continue
                }
                if {$x0 < [$die xMin] || $y0 < [$die yMin] || $x1 > [$die xMax] || $y1 > [$die yMax]} {
                    lappend errors "$where: rectangle ($x0 $y0) ($x1 $y1) lies outside the die\
                        ([$die xMin] [$die yMin]) ([$die xMax] [$die yMax])"
                    continue
                }
                lappend wires [list $number $name $techlayer $x0 $y0 $x1 $y1]
            }
            VIA {
                if {[llength $fields] != 16} {
                    lappend errors "$where: malformed VIA record, [llength $fields] fields where VIA and its 15 values\
                        are expected ('VIA <group> <net> <cut_layer> <cut_w> <cut_h> <rows> <cols> <x> <y>\
                        <space_x> <space_y> <bot_enc_x> <bot_enc_y> <top_enc_x> <top_enc_y>')"
                    continue
                }
                set values [lrange $fields 4 end]
                lassign $fields - group name layer
                set problem [check_shape $block $groups $group $name]
                if {$problem ne ""} {
                    lappend errors "$where: $problem"
                    continue
                }
                dict set groups $group net $name
                set cut [$tech findLayer $layer]
                if {$cut eq "NULL"} {
                    lappend errors "$where: cut layer $layer is not in the technology"
                    continue
                }
                if {[$cut getType] ne "CUT" || [$cut getLowerLayer] eq "NULL" || [$cut getUpperLayer] eq "NULL"} {
                    lappend errors "$where: layer $layer is not a cut layer between two routing layers"
                    continue
                }
                set names {cut_w cut_h rows cols x y space_x space_y bot_enc_x bot_enc_y top_enc_x top_enc_y}
                set problem [check_numbers $names $values]
                if {$problem ne ""} {
                    lappend errors "$where: $problem"
                    continue
                }
                lassign $values width height rows columns x y space_x space_y \
                    bottom_x bottom_y top_x top_y
                if {$width <= 0 || $height <= 0 || $rows < 1 || $columns < 1} {
                    lappend errors "$where: cut size and rows and columns must be positive"
                    continue
                }
                if {[tcl::mathfunc::min $space_x $space_y $bottom_x $bottom_y $top_x $top_y] < 0} {
                    lappend errors "$where: cut spacing and enclosures must not be negative"
                    continue
                }
                set array_x [expr {$columns * $width + ($columns - 1) * $space_x}]
                set array_y [expr {$rows * $height + ($rows - 1) * $space_y}]
                set half_x [expr {($array_x + 2 * max($bottom_x, $top_x) + 1) / 2}]
                set half_y [expr {($array_y + 2 * max($bottom_y, $top_y) + 1) / 2}]
                if {$x - $half_x < [$die xMin] || $y - $half_y < [$die yMin]
                    || $x + $half_x > [$die xMax] || $y + $half_y > [$die yMax]} {
                    lappend errors "$where: via at ($x $y), [expr {2 * $half_x}] by [expr {2 * $half_y}],\
                        lies outside the die ([$die xMin] [$die yMin]) ([$die xMax] [$die yMax])"
                    continue
                }
                set via_name [via_name $cut $values]
                set existing [$block findVia $via_name]
                if {$existing ne "NULL" && ![$existing hasParams]} {
                    lappend errors "$where: the database holds a via $via_name that was not made by pgstrap"
                    continue
                }
                lappend vias [list $number $name $cut $via_name {*}$values]
            }
            default {
                lappend errors "$where: unknown record '$record'"
            }
        }
    }
    if {![llength $errors]} {
        foreach record {version UNITS DESIGN} {
            if {![dict exists $seen $record]} {
                lappend errors "$path: no [expr {$record eq "version" ? "version line" : "$record record"}]"
            }
        }
    }
    if {[llength $errors]} {
        set shown [lrange $errors 0 19]
        if {[llength $errors] > 20} {
            lappend shown "... and [expr {[llength $errors] - 20}] more"
        }
        set count [expr {[llength $errors] == 1 ? "1 error" : "[llength $errors] errors"}]
        error "$command: $count in the change list, the database is unchanged:\n  [join $shown "\n  "]"
    }

    # Create the shapes
    set created {}
    set count_wires 0
    set count_vias 0
    if {[catch {
        set swire [dict create]
        foreach wire $wires {
            lassign $wire number name layer x0 y0 x1 y1
            if {![dict exists $swire $name]} {
                set new [odb::dbSWire_create [$block findNet $name] ROUTED]
                lappend created $new
                dict set swire $name $new
            }
            # DEF writes a directed box as a centre line, so only an even
            # width gets a direction
            set width [expr {$x1 - $x0}]
            set height [expr {$y1 - $y0}]
            set direction 0
            if {$width > $height && $height % 2 == 0} {
                set direction 1
            } elseif {$height > $width && $width % 2 == 0} {
                set direction 2
            }
            odb::dbSBox_create [dict get $swire $name] $layer $x0 $y0 $x1 $y1 STRIPE $direction
            incr count_wires
        }
        foreach via $vias {
            lassign $via number name cut via_name
            set via_object [make_via $block $tech $cut $via_name [lrange $via 4 end]]
            set x [lindex $via 8]
            set y [lindex $via 9]
            if {![dict exists $swire $name]} {
                set new [odb::dbSWire_create [$block findNet $name] ROUTED]
                lappend created $new
                dict set swire $name $new
            }
            odb::dbSBox_create [dict get $swire $name] $via_object $x $y STRIPE
            incr count_vias
        }
    } message]} {
        # Via definitions cannot be destroyed in odb; only unused ones can be left
        foreach new $created {
            odb::dbSWire_destroy $new
        }
        error "$command: creating the shapes failed, and those created were removed: $message"
    }
    puts "pgstrap::apply: [dict size $groups] groups, $count_wires wires and $count_vias vias added from $path"
    return [list groups [dict size $groups] wires $count_wires vias $count_vias]
}

# The reason why a shape may not join its group on this net, or ""
proc pgstrap::check_shape {block groups group name} {
    if {![dict exists $groups $group]} {
        return "group $group is not opened by a GROUP record above"
    }
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        return "net $name is not in the database"
    }
    if {![is_supply $net]} {
        return "net $name is a signal net, not a supply net"
    }
    set owner [dict get $groups $group net]
    if {$owner ne "" && $owner ne $name} {
        return "net $name differs from net $owner of group $group"
    }
    return ""
}

proc pgstrap::check_numbers {names values} {
    foreach name $names value $values {
        if {![is_integer $value]} {
            return "field $name '$value' is not an integer"
        }
    }
    return ""
}

proc pgstrap::via_name {cut values} {
    lassign $values width height rows columns x y space_x space_y bottom_x bottom_y top_x top_y
    format "pgstrap_%s_%dx%d_%dx%d_%dx%d_%dx%d_%dx%d" [$cut getName] $width $height \
        $rows $columns $space_x $space_y $bottom_x $bottom_y $top_x $top_y
}

# One generated via for each set of parameters, with the kit's rule for the
# cut layer so that DEF writes it as a VIARULE via
proc pgstrap::make_via {block tech cut name values} {
    set via [$block findVia $name]
    if {$via ne "NULL"} {
        return $via
    }
    lassign $values width height rows columns x y space_x space_y bottom_x bottom_y top_x top_y
    set params [odb::dbViaParams]
    $params setBottomLayer [$cut getLowerLayer]
    $params setCutLayer $cut
    $params setTopLayer [$cut getUpperLayer]
    $params setXCutSize $width
    $params setYCutSize $height
    $params setXCutSpacing $space_x
    $params setYCutSpacing $space_y
    $params setXBottomEnclosure $bottom_x
    $params setYBottomEnclosure $bottom_y
    $params setXTopEnclosure $top_x
    $params setYTopEnclosure $top_y
    $params setNumCutRows $rows
    $params setNumCutCols $columns
    set via [odb::dbVia_create $block $name]
    $via setViaParams $params
    foreach rule [$tech getViaGenerateRules] {
        for {set index 0} {$index < [$rule getViaLayerRuleCount]} {incr index} {
            if {[[$rule getViaLayerRule $index] getLayer] eq $cut} {
                $via setViaGenerateRule $rule
                return $via
            }
        }
    }
    return $via
}

# -----------------------------------------------------------------------------
# Timing guard
# -----------------------------------------------------------------------------

# Net slacks of the loaded mode and corner, as a sidecar that the export
# takes with -slacks. A session with several corners gives a generated
# clock the latency of the slowest, so each corner is timed on its own.
proc pgstrap::write_slacks {args} {
    set command pgstrap::write_slacks
    set options [options $command $args {-out -mode} {-out -mode}]
    set block [block $command]
    set corners [sta::scenes]
    if {[llength $corners] != 1} {
        error "$command: load exactly one corner in the session (loaded: $corners), because\
            a generated clock's latency mixes corners when several are loaded"
    }
    set records [list "PGSTRAP_SIDECAR 1" "UNITS [$block getDbUnitsPerMicron]" "DESIGN [$block getName]" \
        "MODE [dict get $options -mode]"]
    lappend records {*}[slack_records $block $corners [dict get $options -mode]]
    write_file [dict get $options -out] $records
}

# Endpoint slacks of the loaded mode and corner, with the nets of every
# failing endpoint's worst path, launch and capture clock branches included
proc pgstrap::write_timing {args} {
    set command pgstrap::write_timing
    set options [options $command $args {-out -mode} {-out -mode}]
    set mode [dict get $options -mode]
    set corners [sta::scenes]
    if {[llength $corners] != 1} {
        error "$command: load exactly one corner in the session (loaded: $corners), because\
            a generated clock's latency mixes corners when several are loaded"
    }
    set corner [lindex $corners 0]
    set records [list "PGSTRAP_TIMING 1" "MODE $mode" "CORNER $corner"]

    foreach {side check} {max setup min hold} {
        set worst [dict create]
        set failing [dict create]
        foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
            set pin [get_full_name [$end pin]]
            set slack [$end slack]
            if {abs($slack) >= 1e20} continue
            if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
                dict set worst $pin $slack
                if {$slack < 0} {
                    dict set failing $pin $end
                }
            }
        }
        dict for {pin slack} $worst {
            lappend records "ENDPOINT $check $pin [ns $slack]"
        }
        dict for {pin end} $failing {
            set nets {}
            set paths [list [$end path]]
            if {[$end target_clk_path] ne "NULL"} {
                lappend paths [$end target_clk_path]
            }
            foreach path $paths {
                foreach path_pin [$path pins] {
                    set net [db_net $path_pin]
                    if {$net ne "NULL" && ![is_supply $net]} {
                        lappend nets [$net getName]
                    }
                }
            }
            lappend records "PATH $check $pin [lsort -unique $nets]"
        }
    }
    write_file [dict get $options -out] $records
}

proc pgstrap::read_timing {command path} {
    set timing [dict create endpoint {} path {}]
    set number 0
    foreach line [read_lines $command $path] {
        incr number
        set fields [regexp -all -inline {\S+} [lindex [split $line #] 0]]
        if {![llength $fields]} continue
        set where "$path:$number"
        if {![dict exists $timing version]} {
            if {$fields ne {PGSTRAP_TIMING 1}} {
                error "$command: $where: the first record must be 'PGSTRAP_TIMING 1'"
            }
            dict set timing version 1
            continue
        }
        switch -- [lindex $fields 0] {
            MODE - CORNER {
                if {[llength $fields] != 2} {
                    error "$command: $where: malformed [lindex $fields 0] record"
                }
                dict set timing [string tolower [lindex $fields 0]] [lindex $fields 1]
            }
            ENDPOINT {
                lassign $fields - check pin slack
                if {[llength $fields] != 4 || $check ni {setup hold} || !([is_number $slack] || $slack eq "inf")} {
                    error "$command: $where: malformed ENDPOINT record"
                }
                dict set timing endpoint $check $pin $slack
            }
            PATH {
                lassign $fields - check pin
                if {[llength $fields] < 3 || $check ni {setup hold}} {
                    error "$command: $where: malformed PATH record"
                }
                dict set timing path $check $pin [lrange $fields 3 end]
            }
            default {
                error "$command: $where: unknown record '[lindex $fields 0]'"
            }
        }
    }
    foreach key {version mode corner} {
        if {![dict exists $timing $key]} {
            error "$command: $path: no [expr {$key eq "version" ? "version line" : [string toupper $key]}]"
        }
    }
    return $timing
}

# Worst and total negative slack
proc pgstrap::negative {slacks} {
    set worst 0.0
    set total 0.0
    foreach slack $slacks {
        if {$slack eq "inf" || $slack >= 0} continue
        set worst [expr {min($worst, $slack)}]
        set total [expr {$total + $slack}]
    }
    list $worst $total
}

# Net capacitances in pF, one net and value a line
proc pgstrap::read_caps {command path} {
    set caps [dict create]
    set number 0
    foreach line [read_lines $command $path] {
        incr number
        set fields [regexp -all -inline {\S+} $line]
        if {![llength $fields]} continue
        if {[llength $fields] != 2 || ![is_number [lindex $fields 1]]} {
            error "$command: $path:$number: malformed capacitance line '$line'"
        }
        dict set caps {*}$fields
    }
    if {![dict size $caps]} {
        error "$command: $path holds no net capacitance"
    }
    return $caps
}

# The three path nets whose capacitance grew the most. Every long strap grows
# many nets on a path a little, and keeping all of them out closes whole hot
# spots, so only the largest are taken, also where none grew by more than
# 0.05% and the endpoint moved by a fraction of a picosecond.
proc pgstrap::grown_nets {caps nets} {
    lassign $caps before after
    set grown {}
    foreach net [lsort -unique $nets] {
        if {![dict exists $before $net] || ![dict exists $after $net]} continue
        set old [dict get $before $net]
        set growth [expr {$old > 0 ? ([dict get $after $net] - $old) / $old : 0}]
        if {$growth > 0} {
            lappend grown [list $net $growth]
        }
    }
    lmap entry [lrange [lsort -real -decreasing -index 1 $grown] 0 2] {lindex $entry 0}
}

proc pgstrap::guard {args} {
    set command pgstrap::guard
    set options [options $command $args \
        {-start -result -out -rules -noise_wns_ns -noise_tns_ns -start_caps -result_caps} {-start -result -out}]
    if {[dict exists $options -start_caps] != [dict exists $options -result_caps]} {
        error "$command: give both -start_caps and -result_caps, or neither"
    }
    set caps {}
    if {[dict exists $options -start_caps]} {
        set caps [list [read_caps $command [dict get $options -start_caps]] \
            [read_caps $command [dict get $options -result_caps]]]
    }
    set noise_wns [expr {[dict exists $options -noise_wns_ns] ? [dict get $options -noise_wns_ns] : 0}]
    set noise_tns [expr {[dict exists $options -noise_tns_ns] ? [dict get $options -noise_tns_ns] : 0}]
    if {![is_number $noise_wns] || ![is_number $noise_tns] || $noise_wns < 0 || $noise_tns < 0} {
        error "$command: timing noise must be a number of ns, at least 0"
    }

    # Pair the timing files of the start and the result
    set start_files [lsort [glob -nocomplain -directory [dict get $options -start] *.timing]]
    set result_files [lsort [glob -nocomplain -directory [dict get $options -result] *.timing]]
    if {![llength $start_files]} {
        error "$command: no timing file (*.timing) in [dict get $options -start]"
    }
    set start_names [lmap file $start_files {file tail $file}]
    set result_names [lmap file $result_files {file tail $file}]
    if {$start_names ne $result_names} {
        error "$command: the start has timing files {$start_names} and the result {$result_names}"
    }

    set keepout [dict create]
    set summary {}
    set broken 0
    foreach start_file $start_files result_file $result_files {
        set start [read_timing $command $start_file]
        set result [read_timing $command $result_file]
        set mode [dict get $result mode]
        set corner [dict get $result corner]
        if {[dict get $start mode] ne $mode || [dict get $start corner] ne $corner} {
            error "$command: $start_file and $result_file hold different modes or corners"
        }
        foreach check {setup hold} {
            set before [expr {[dict exists $start endpoint $check] ? [dict get $start endpoint $check] : {}}]
            set after [expr {[dict exists $result endpoint $check] ? [dict get $result endpoint $check] : {}}]
            if {[lsort [dict keys $before]] ne [lsort [dict keys $after]]} {
                error "$command: $mode $corner $check: the start and the result time different endpoints"
            }
            lassign [negative [dict values $before]] wns_before tns_before
            lassign [negative [dict values $after]] wns_after tns_after
            set wns_broken [expr {$wns_after < $wns_before - $noise_wns - 1e-6}]
            set tns_broken [expr {$tns_after < $tns_before - $noise_tns - 1e-6}]

            # Endpoints that break a bar
            set blamed {}
            set new_failures 0
            dict for {pin slack} $after {
                if {$slack eq "inf" || $slack >= 0} continue
                set old [dict get $before $pin]
                if {$old eq "inf" || $old >= 0} {
                    incr new_failures
                    lappend blamed $pin
                } elseif {($wns_broken || $tns_broken) && $slack < $old - 1e-6} {
                    lappend blamed $pin
                }
            }
            set reason $mode.$corner.$check
            foreach pin $blamed {
                if {![dict exists $result path $check $pin]} {
                    error "$command: $result_file names no path nets for the failing endpoint $pin ($check)"
                }
                set nets [dict get $result path $check $pin]

                # A path net whose capacitance did not grow was not slowed by the new metal
                if {[llength $caps]} {
                    set grown [grown_nets $caps $nets]
                    if {[llength $grown]} {
                        set nets $grown
                    }
                }
                foreach net $nets {
                    if {![dict exists $keepout $net]} {
                        dict set keepout $net $reason
                    }
                }
            }
            set verdict [expr {$new_failures || $wns_broken || $tns_broken ? "broken" : "met"}]
            if {$verdict eq "broken"} {
                incr broken
            }
            lappend summary [format "# %-8s %-8s %-6s %10.4f %10.4f %12.4f %12.4f %6d  %s" \
                $mode $corner $check $wns_before $wns_after $tns_before $tns_after $new_failures $verdict]
        }
    }

    # Rules file: the given rules, then the nets to keep out
    set records [list "PGSTRAP_RULES 1" \
        "# timing guard of [dict get $options -result] against [dict get $options -start]" \
        "# verdict: [expr {$broken ? "broken" : "met"}]" \
        "# noise: WNS $noise_wns ns, TNS $noise_tns ns" \
        [format "# %-8s %-8s %-6s %10s %10s %12s %12s %6s  %s" \
            mode corner check wns_start wns_result tns_start tns_result new verdict] \
        {*}$summary]
    if {[dict exists $options -rules]} {
        set number 0
        foreach line [read_lines $command [dict get $options -rules]] {
            incr number
            set fields [regexp -all -inline {\S+} [lindex [split $line #] 0]]
            if {$fields eq {PGSTRAP_RULES 1} || ![llength $fields]} continue
            if {[lindex $fields 0] eq "KEEPOUT_NET" && [dict exists $keepout [lindex $fields 1]]} {
                dict unset keepout [lindex $fields 1]
            }
            lappend records $line
        }
    }
    dict for {net reason} $keepout {
        lappend records "KEEPOUT_NET $net $reason"
    }
    write_file [dict get $options -out] $records
    foreach line [lrange $records 4 [expr {4 + [llength $summary]}]] {
        puts $line
    }
    puts "pgstrap::guard: $broken of [llength $summary] mode, corner and check sets break a bar,\
        [dict size $keepout] new nets kept out in [dict get $options -out]"
    return $broken
}
