# =============================================================================
# shapes.tcl — supply shapes and signal clearance for the baseline
# =============================================================================

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

# Supply boxes by id
proc supply_boxes {block} {
    set found {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] { dict set found [$box getId] $box }
        }
    }
    return $found
}

# Layer boxes of a via master relative to its origin, cached by name
proc via_boxes {via} {
    global via_cache
    set name [$via getName]
    if {![info exists via_cache($name)]} {
        set via_cache($name) [lmap box [$via getBoxes] {
            list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }]
    }
    return $via_cache($name)
}

# Layer boxes of one supply shape, in database units
proc shape_parts {box} {
    if {![$box isVia]} {
        return [list [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
    set via [$box getTechVia]
    if {$via eq "NULL"} { set via [$box getBlockVia] }
    lassign [$box getViaXY] x y
    return [lmap part [via_boxes $via] {
        lassign $part layer x0 y0 x1 y1
        list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
    }]
}

# Spacing that a layer asks of a box of the given size
proc layer_spacing {layer width length} {
    if {[$layer getType] eq "CUT"} { return [$layer getSpacing] }
    return [$layer getSpacing $width $length]
}

# Signal shapes that come within spacing of the given parts. Each part is
# {key layer x0 y0 x1 y1}; the result maps every key that is hit to the
# signal nets that hit it. With spaced 0 only true overlaps count.
#
# Router patches (min-area RECTs) are not visited by the wire path iterator.
# They sit on via landing pads, so with spaced 1 every signal via's metal is
# grown by patch_reach to stand in for them.
proc signal_hits {block parts spaced {patch_reach 0} {types {SIGNAL CLOCK RESET SCAN ANALOG TIEOFF}}} {
    set bin [expr {10 * [$block getDbUnitsPerMicron]}]
    set bins {}
    foreach part $parts {
        lassign $part key layer x0 y0 x1 y1
        set space 0
        if {$spaced} {
            set space [layer_spacing $layer [expr {min($x1 - $x0, $y1 - $y0)}] [expr {max($x1 - $x0, $y1 - $y0)}]]
        }
        set rect [list [expr {$x0 - $space}] [expr {$y0 - $space}] [expr {$x1 + $space}] [expr {$y1 + $space}] $key]
        for {set bx [expr {[lindex $rect 0] / $bin}]} {$bx <= [lindex $rect 2] / $bin} {incr bx} {
            for {set by [expr {[lindex $rect 1] / $bin}]} {$by <= [lindex $rect 3] / $bin} {incr by} {
                dict lappend bins "[$layer getName],$bx,$by" $rect
            }
        }
    }

    set hits {}
    set test {{layer x0 y0 x1 y1 net} {
        upvar bins bins bin bin hits hits
        set name [$layer getName]
        for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
            for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
                if {![dict exists $bins "$name,$bx,$by"]} continue
                foreach rect [dict get $bins "$name,$bx,$by"] {
                    lassign $rect a0 b0 a1 b1 key
                    if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} { dict set hits $key $net 1 }
                }
            }
        }
    }}

    set iterator   [odb::dbWirePathItr]
    set path       [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach net [$block getNets] {
        if {[$net getSigType] ni $types || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set name [$net getName]
        $iterator begin $wire
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {![$shape isVia]} {
                    apply $test [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $name
                    continue
                }
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                lassign [$shape getViaXY] x y
                foreach part [via_boxes $via] {
                    lassign $part layer x0 y0 x1 y1
                    set reach [expr {$spaced && [$layer getType] eq "ROUTING" ? $patch_reach : 0}]
                    apply $test $layer [expr {$x + $x0 - $reach}] [expr {$y + $y0 - $reach}] \
                        [expr {$x + $x1 + $reach}] [expr {$y + $y1 + $reach}] $name
                }
            }
        }
    }
    return [dict map {key nets} $hits { dict keys $nets }]
}

# Signal nets that overlap supply metal inside the regions of a region file
# (x0 y0 x1 y1 in um a line, # for comments). The rails are left out, since
# no signal layer holds them.
proc region_shorts {block file} {
    set dbu [$block getDbUnitsPerMicron]
    set stream [open $file]
    set regions {}
    foreach line [split [read $stream] \n] {
        set line [string trim [regsub {#.*} $line ""]]
        if {$line eq ""} continue
        lappend regions [lmap value $line { expr {round($value * $dbu)} }]
    }
    close $stream
    if {[llength $regions] == 0} { error "baseline: no region in $file" }

    set parts {}
    dict for {id box} [supply_boxes $block] {
        if {[$box getWireShapeType] eq "FOLLOWPIN"} continue
        foreach part [shape_parts $box] {
            lassign $part layer x0 y0 x1 y1
            foreach region $regions {
                lassign $region a0 b0 a1 b1
                if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
                    lappend parts [list 0 {*}$part]
                    break
                }
            }
        }
    }
    return [lsort -unique [join [dict values [signal_hits $block $parts 0]]]]
}
