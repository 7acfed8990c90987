# =============================================================================
# taps.tcl
# TopMetal2 supply taps on the north and east edges
# =============================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set tm1   [$tech findLayer TopMetal1]
set tm2   [$tech findLayer TopMetal2]
set via   [$tech findVia TopVia2EWNS]
set depth [ord::microns_to_dbu 4.0]

# A north tap's 4 cuts in one row took 1.9 mV of the worst VSS drop, so its
# pin is 8 um deep and filled with cuts.
set north_depth [ord::microns_to_dbu 8.0]

# Straps of one rail on one layer, as {low high} across their run
proc straps {net layer} {
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} continue
      if {[$layer getDirection] eq "VERTICAL"} {
        lappend found [list [$box xMin] [$box xMax] [$box yMax]]
      } else {
        lappend found [list [$box yMin] [$box yMax] [$box xMax]]
      }
    }
  }
  return $found
}

# The strap nearest to a target position, of those inside the core that reach
# the ring. The ring's own sides lie outside the core and never take a tap.
proc nearest {found target reach core_low core_high} {
  set best {}
  foreach strap $found {
    lassign $strap low high end
    if {$low < $core_low || $high > $core_high || $end < $reach} continue
    set distance [expr {abs(($low + $high) / 2 - $target)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $low $high]
    }
  }
  return [lrange $best 1 2]
}

proc add_pin {bterm layer x0 y0 x1 y1} {
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
  $bpin setPlacementStatus FIRM
}

# -----------------------------------------------------------------------------
# Tap positions
# -----------------------------------------------------------------------------
# North taps lie at a sixth, a half and five sixths of the width. East taps of
# VDD_CH lie at a third and two thirds of the partition row, those of VSS 60 um
# higher, and those of VDD_AON in the middle of the south band and of the row.
set row_y0 [expr {[$core yMax]}]
set row_y1 [expr {[$core yMin]}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cre_channel"} {
    set row_y0 [expr {min($row_y0, [[$inst getBBox] yMin])}]
    set row_y1 [expr {max($row_y1, [[$inst getBBox] yMax])}]
  }
}
set row_h [expr {$row_y1 - $row_y0}]
set width [$die dx]
set north [list [expr {$width / 6}] [expr {$width / 2}] [expr {5 * $width / 6}]]
set east [dict create \
  VDD_CH  [list [expr {$row_y0 + $row_h / 3}] [expr {$row_y0 + 2 * $row_h / 3}]] \
  VSS     [list [expr {$row_y0 + $row_h / 3 + [ord::microns_to_dbu 60]}] \
                [expr {$row_y0 + 2 * $row_h / 3 + [ord::microns_to_dbu 60]}]] \
  VDD_AON [list [expr {([$core yMin] + $row_y0) / 2}] [expr {$row_y0 + $row_h / 2}]]]

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------
# A north tap carries a TopMetal1 strap of its rail on to the die edge, across
# the TopMetal2 sides of the other rings, and ends in a TopMetal2 pin over it.
# An east tap carries a TopMetal2 strap on to the edge across the TopMetal1
# sides of the rings, and that extension is the pin. The pin is as tall as its
# strap, which leaves VDD_AON's east pins 4 um by 4 um.
foreach name {VDD_CH VDD_AON VSS} {
  set net [$block findNet $name]
  set swire [odb::dbSWire_create $net ROUTED]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setSigType [$net getSigType]
  $bterm setIoType INOUT

  set vertical [straps $net $tm1]
  foreach target $north {
    lassign [nearest $vertical $target [$core yMax] [$core xMin] [$core xMax]] x0 x1
    if {$x0 eq ""} {
      utl::error FLW 971 "No TopMetal1 strap of $name for a north tap."
    }
    set top [$die yMax]
    odb::dbSBox_create $swire $tm1 $x0 [$core yMax] $x1 $top STRIPE
    add_pin $bterm $tm2 $x0 [expr {$top - $north_depth}] $x1 $top
    set pitch [ord::microns_to_dbu 2.0]
    for {set y [expr {$top - $north_depth + $pitch / 2}]} {$y < $top} {incr y $pitch} {
      for {set x [expr {$x0 + $pitch}]} {$x <= $x1 - $pitch} {incr x $pitch} {
        odb::dbSBox_create $swire $via $x $y STRIPE
      }
    }
    odb::dbSBox_create $swire $tm2 $x0 [expr {$top - $north_depth}] $x1 $top STRIPE
  }

  set horizontal [straps $net $tm2]
  foreach target [dict get $east $name] {
    lassign [nearest $horizontal $target [$core xMax] [$core yMin] [$core yMax]] y0 y1
    if {$y0 eq ""} {
      utl::error FLW 972 "No TopMetal2 strap of $name for an east tap."
    }
    odb::dbSBox_create $swire $tm2 [$core xMax] $y0 [$die xMax] $y1 STRIPE
    add_pin $bterm $tm2 [expr {[$die xMax] - $depth}] $y0 [$die xMax] $y1
  }

  utl::info FLW 973 "$name: [llength $north] north and [llength [dict get $east $name]] east taps on TopMetal2."
}
