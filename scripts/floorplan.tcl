# =============================================================================
# floorplan.tcl — canonical text of a block's floorplan
# =============================================================================

# Die, core, rows, macro places, block pins and supply wiring, one record a
# line and sorted, so that two databases of one floorplan give equal text.
# Macros are named by master, since a wrapper top renames every instance.

read_db $::env(FLOORPLAN_ODB)
set block [ord::get_db_block]
set lines {}

proc box_text {box} {
    return "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Outline
set die [$block getDieArea]
lappend lines "DIE [box_text $die]"
lappend lines "CORE [box_text [$block getCoreArea]]"

# Rows
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    lappend lines "ROW [[$row getSite] getName] $x $y [$row getOrient] [$row getSiteCount] [$row getSpacing] [$row getDirection]"
}

# Macros
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "BLOCK"} continue
    lassign [$inst getLocation] x y
    lappend lines "MACRO [$master getName] $x $y [$inst getOrient] [$inst getPlacementStatus]"
}

# Block pins
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend lines "PIN [$bterm getName] [$bterm getIoType] [[$box getTechLayer] getName] [box_text $box]"
        }
    }
}

# Supply wiring: ring, straps, rails and macro grid
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                lassign [$box getViaXY] x y
                lappend lines "VIA [$net getName] [$via getName] $x $y"
            } else {
                lappend lines "WIRE [$net getName] [[$box getTechLayer] getName] [box_text $box] [$box getWireShapeType]"
            }
        }
    }
}

set stream [open $::env(FLOORPLAN_OUT) w]
puts $stream [join [lsort $lines] \n]
close $stream
puts "floorplan: [llength $lines] records of [$block getName] in $::env(FLOORPLAN_OUT)"
