# =============================================================================
# feed.tcl
# Supply pins on the core ring at the pads
# =============================================================================

# The block is the core of a wire-bonded chip. Its supply comes from two pad
# pairs, at the middle of the west and east sides, with the VDD and VSS pads of
# a pair one pad pitch (IO_WIDTH) apart. Each pad meets the ring over a short
# piece of the ring's vertical side, and that piece is the supply pin, so that
# no strap is held at the supply voltage.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set tech  [ord::get_db_tech]
set layer [$tech findLayer TopMetal1]

set pad_pitch [expr {round($::env(IO_WIDTH) * $dbu)}]
set length    [expr {round(10.0 * $dbu)}]
set middle    [expr {([$core yMin] + [$core yMax]) / 2}]
set offsets   [dict create VDD [expr {-$pad_pitch / 2}] VSS [expr {$pad_pitch / 2}]]

foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "supply net $name is missing"
  }

  # Vertical ring sides on TopMetal1, outside the core on the west and east
  set west {}
  set east {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $layer || [$box isVia]} {
        continue
      }
      if {[$box yMin] > [$core yMin] || [$box yMax] < [$core yMax]} {
        continue
      }
      if {[$box xMax] <= [$core xMin]} {
        set west [list [$box xMin] [$box xMax]]
      } elseif {[$box xMin] >= [$core xMax]} {
        set east [list [$box xMin] [$box xMax]]
      }
    }
  }
  if {$west eq {} || $east eq {}} {
    error "no ring side of $name on TopMetal1 on both sides of the core"
  }

  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  $bterm setSpecial

  set y0 [expr {$middle + [dict get $offsets $name] - $length / 2}]
  foreach side [list $west $east] {
    lassign $side x0 x1
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x0 $y0 $x1 [expr {$y0 + $length}]
    $bpin setPlacementStatus FIRM
    puts [format "Feed %s TopMetal1 %.3f %.3f" $name \
      [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $length / 2.0) / $dbu}]]
  }
}
