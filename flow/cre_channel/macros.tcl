# =============================================================================
# macros.tcl
# Slot buffer SRAM columns against the north corners
# =============================================================================

set block  [ord::get_db_block]
set core   [$block getCoreArea]
set master $::env(SRAM_MASTER)

# The slot buffer's wrappers are named for their side (west holds the even
# words), so each SRAM found by its master goes to the side in its name.
set sides [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $master} continue
  foreach side {west east} {
    if {[string match *$side* [$inst getName]]} {
      dict lappend sides $side $inst
    }
  }
}
foreach side {west east} {
  if {![dict exists $sides $side] || [llength [dict get $sides $side]] != 1} {
    utl::error FLW 902 "Expected one $master instance named for the $side side."
  }
}

# West column turned R90 with its pins facing east, the east column its mirror
# image with its pins facing west, both flush with the north core edge.
foreach {side orient} [list west $::env(SRAM_WEST_ORIENT) east $::env(SRAM_EAST_ORIENT)] {
  set inst [dict get $sides $side]
  $inst setOrient $orient
  set box [$inst getBBox]
  set width  [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  if {$side eq "west"} {
    set x [$core xMin]
  } else {
    set x [expr {[$core xMax] - $width}]
  }
  set y [expr {[$core yMax] - $height}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  utl::info FLW 903 "[$inst getName] $orient at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) on the $side side."
}
