# =============================================================================
# vss_straps.tcl
# Wider and added VSS straps on TopMetal1 and TopMetal2
# =============================================================================

# VSS returns the current of both supplies, and all of it that reaches the
# partition row and the south band flows north to south on TopMetal1 in the
# three channels, the two end passages and the ring. On the routed top of run
# 21 it dropped 1.467% at partition 0 against 1.3%, with VDD_CH and VDD_AON
# at 1.25% and 1.26% (top_signoff_2). The grid keeps 4 um between straps on
# TopMetal1 and 6.66 um on TopMetal2, where the rules ask for 1.64 and 2.0.
# Here every long VSS strap grows into that space, up to the spacing given
# (5 um on TopMetal2, the kit's TM2.bR for wide lines on long runs),
# and each free TopMetal1 gap between strap groups gets one more VSS strap,
# joined to every VSS TopMetal2 strap that it crosses. No signal is routed
# above Metal5, so this can be done on a routed database.
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set tm1   [$tech findLayer TopMetal1]
set tm2   [$tech findLayer TopMetal2]
set vss   [$block findNet VSS]

set space      [ord::microns_to_dbu $::env(VSS_STRAP_SPACE)]
set tm2_space  [ord::microns_to_dbu $::env(VSS_STRAP_TM2_SPACE)]
set strap_min  [ord::microns_to_dbu 10.0]
set strap_max  [ord::microns_to_dbu 18.0]
set width_max  [dict create $tm1 [ord::microns_to_dbu 28.0] \
  $tm2 [ord::microns_to_dbu $::env(VSS_STRAP_TM2_WIDTH)]]
set long_min   [ord::microns_to_dbu 100.0]
set min_height [ord::microns_to_dbu $::env(VSS_STRAP_MIN_HEIGHT)]

# -----------------------------------------------------------------------------
# Existing TopMetal1 and TopMetal2 shapes
# -----------------------------------------------------------------------------
# Each shape is {x0 y0 x1 y1 owner}, where the owner is VSS or other.
set shapes [dict create $tm1 {} $tm2 {}]
set via_master ""
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  set owner [expr {$net eq $vss ? "VSS" : "other"}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        # The via of a 10 um strap on a 20 um one is copied.
        if {$net eq $vss && $via_master eq "" && [$box getBlockVia] ne "NULL"
            && [[[$box getBlockVia] getBottomLayer] getName] eq "TopMetal1"
            && [$box getDX] <= $strap_min && [$box getDY] <= [ord::microns_to_dbu 20.0]
            && [$box getDX] * [$box getDY] >= [ord::microns_to_dbu 10.0] * [ord::microns_to_dbu 19.0]} {
          set via_master [$box getBlockVia]
          set via_width  [$box getDX]
          set via_height [$box getDY]
        }
        continue
      }
      set layer [$box getTechLayer]
      if {[dict exists $shapes $layer]} {
        dict lappend shapes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $owner]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[dict exists $shapes $layer]} {
        dict lappend shapes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] other]
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach obs [[$inst getMaster] getObstructions] {
    set layer [$obs getTechLayer]
    if {[dict exists $shapes $layer]} {
      set box [$inst getBBox]
      dict lappend shapes $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] other]
    }
  }
}
if {$via_master eq ""} {
  utl::error FLW 1100 "No TopMetal1 to TopMetal2 via on VSS to copy."
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Free span around a shape across its run direction (x for TopMetal1, y for
# TopMetal2): the nearest other shape on each side that shares part of its
# run, kept at the spacing.
proc free_span {box others axis space} {
  lassign $box x0 y0 x1 y1
  if {$axis eq "x"} {
    set low -1e12; set high 1e12
    foreach other $others {
      lassign $other ox0 oy0 ox1 oy1
      if {$oy1 <= $y0 || $oy0 >= $y1 || [overlaps $box $other]} continue
      if {$ox1 <= $x0} { set low [expr {max($low, $ox1 + $space)}] }
      if {$ox0 >= $x1} { set high [expr {min($high, $ox0 - $space)}] }
    }
  } else {
    set low -1e12; set high 1e12
    foreach other $others {
      lassign $other ox0 oy0 ox1 oy1
      if {$ox1 <= $x0 || $ox0 >= $x1 || [overlaps $box $other]} continue
      if {$oy1 <= $y0} { set low [expr {max($low, $oy1 + $space)}] }
      if {$oy0 >= $y1} { set high [expr {min($high, $oy0 - $space)}] }
    }
  }
  return [list $low $high]
}

set swire [odb::dbSWire_create $vss ROUTED]

# -----------------------------------------------------------------------------
# Added straps in the TopMetal1 gaps
# -----------------------------------------------------------------------------
# The full-height straps of the channels, end passages and bands are the
# tall TopMetal1 shapes. A gap between two neighbours of one height gets a
# strap when at least the minimum width fits with the spacing on each side.
# Straps end where the VSS ring's own TopMetal1 sides end.
set vss_bottom 0
set vss_top 0
set tall {}
foreach shape [dict get $shapes $tm1] {
  lassign $shape x0 y0 x1 y1 owner
  if {$owner eq "VSS" && $y1 - $y0 > $vss_top - $vss_bottom} {
    set vss_bottom $y0
    set vss_top $y1
  }
  if {$y1 - $y0 >= $min_height} {
    lappend tall $shape
  }
}

set added 0
set vias 0
foreach a $tall {
  lassign $a ax0 ay0 ax1 ay1

  # Nearest tall shape to the east that shares the height
  set neighbour {}
  foreach b $tall {
    lassign $b bx0 by0 bx1 by1
    if {$bx0 < $ax1 || min($ay1, $by1) - max($ay0, $by0) < $min_height} continue
    if {$neighbour eq {} || $bx0 < [lindex $neighbour 0]} {
      set neighbour $b
    }
  }
  if {$neighbour eq {}} continue
  lassign $neighbour bx0 by0 bx1 by1

  set left  [expr {$ax1 + $space}]
  set right [expr {$bx0 - $space}]
  if {$right - $left < $strap_min} continue
  if {$right - $left > $strap_max} {
    set centre [expr {($left + $right) / 2}]
    set left  [expr {$centre - $strap_max / 2}]
    set right [expr {$left + $strap_max}]
  }
  set bottom [expr {max($ay0, $by0, $vss_bottom)}]
  set top    [expr {min($ay1, $by1, $vss_top)}]
  if {$top - $bottom < $min_height} continue

  set strap [list $left $bottom $right $top VSS]
  set clear 1
  foreach shape [dict get $shapes $tm1] {
    lassign $shape x0 y0 x1 y1
    if {[overlaps [list [expr {$left - $space}] $bottom [expr {$right + $space}] $top] $shape]} {
      set clear 0
      break
    }
  }
  if {!$clear} continue

  odb::dbSBox_create $swire $tm1 $left $bottom $right $top STRIPE
  dict lappend shapes $tm1 $strap
  incr added

  # One via at each VSS TopMetal2 crossing that holds it, centred on it.
  # The ring's 12 um sides do not: the via's TopMetal2 reached the next ring.
  foreach shape [dict get $shapes $tm2] {
    lassign $shape x0 y0 x1 y1 owner
    if {$owner eq "VSS" && $x0 <= $left && $x1 >= $right && $y0 >= $bottom && $y1 <= $top
        && $y1 - $y0 >= $via_height && $right - $left >= $via_width} {
      odb::dbSBox_create $swire $via_master [expr {($left + $right) / 2}] \
        [expr {($y0 + $y1) / 2}] STRIPE
      incr vias
    }
  }
}
utl::info FLW 1101 [format "%d VSS straps added on TopMetal1, %d vias to TopMetal2 (%s)." \
  $added $vias [$via_master getName]]

# -----------------------------------------------------------------------------
# Wider VSS straps
# -----------------------------------------------------------------------------
# Each long VSS strap grows evenly on both sides, up to the width limit, into
# the free span. Shapes grown earlier count as neighbours of later ones.
# TopMetal2 covers 65% of the die, against the kit's global limit of 70%, so
# its straps grow only over the partition row, from the west end to the east
# edge of the last partition counted, and not over the bands.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cre_channel"} {
    set box [$inst getBBox]
    lappend partitions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set partitions [lsort -integer -index 0 $partitions]
set region_x1 [lindex $partitions [expr {$::env(VSS_STRAP_TM2_PARTITIONS) - 1}] 2]
set region_y0 [lindex [lsort -integer -index 1 $partitions] 0 1]
set region_y1 [lindex [lsort -integer -index 3 $partitions] end 3]
foreach {layer axis} [list $tm1 x $tm2 y] {
  if {[$layer getName] ni $::env(VSS_STRAP_WIDEN)} continue
  set grown 0
  set area 0
  set list [dict get $shapes $layer]
  for {set i 0} {$i < [llength $list]} {incr i} {
    lassign [lindex $list $i] x0 y0 x1 y1 owner
    if {$owner ne "VSS"} continue
    if {$axis eq "x"} {
      set run [expr {$y1 - $y0}]; set width [expr {$x1 - $x0}]; set low_edge $x0; set high_edge $x1
    } else {
      set run [expr {$x1 - $x0}]; set width [expr {$y1 - $y0}]; set low_edge $y0; set high_edge $y1
    }
    set limit [dict get $width_max $layer]
    if {$run < $long_min || $width >= $limit} continue
    if {$axis eq "y" && ($y0 < $region_y0 || $y1 > $region_y1 || $x0 >= $region_x1)} continue

    set gap [expr {$axis eq "x" ? $space : $tm2_space}]
    lassign [free_span [lrange [lindex $list $i] 0 3] $list $axis $gap] low high
    set side [expr {($limit - $width) / 2}]
    set new_low  [expr {max($low, $low_edge - $side)}]
    set new_high [expr {min($high, $high_edge + $side)}]
    if {$new_low >= $low_edge && $new_high <= $high_edge} continue

    if {$axis eq "x"} {
      set grown_box [list $new_low $y0 $new_high $y1 VSS]
    } else {
      set grown_box [list $x0 $new_low [expr {min($x1, $region_x1)}] $new_high VSS]
      set run [expr {min($x1, $region_x1) - $x0}]
    }
    odb::dbSBox_create $swire $layer {*}[lrange $grown_box 0 3] STRIPE
    lset list $i $grown_box
    incr grown
    set area [expr {$area + ($new_high - $new_low - $width) * $run}]
  }
  dict set shapes $layer $list
  utl::info FLW 1102 [format "%d VSS straps widened on %s, %.0f um2 added." \
    $grown [$layer getName] [expr {$area / 1e6}]]
}
