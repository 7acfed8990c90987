# =============================================================================
# clamp_place.tcl
# Output clamps moved to their partition pins
# =============================================================================

# The net from a partition output to its clamp takes no buffer, since a buffer
# there would be always-on logic driven by an unpowered output. The placer
# pulls a clamp towards its loads instead, and partition 0's idle output then
# drove 3.5 mm of wire (0.70 pF, 3.7 ns slew). Each clamp is therefore moved
# next to its pin, outside the partition, before legalization.
set block [ord::get_db_block]
set gap_y [ord::microns_to_dbu 12.0]
set gap_x [ord::microns_to_dbu 24.0]
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cre_channel"} continue
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || ![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]

    # Just beyond the partition edge that holds the pin
    set distances [list [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}] \
                        [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}]]
    switch [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]] {
      0 { set y [expr {[$box yMin] - $gap_y}] }
      1 { set y [expr {[$box yMax] + $gap_y}] }
      2 { set x [expr {[$box xMin] - $gap_x}] }
      3 { set x [expr {[$box xMax] + $gap_x}] }
    }
    foreach load [$net getITerms] {
      set clamp [$load getInst]
      if {$clamp eq $inst || [$clamp getPlacementStatus] ne "PLACED"} continue
      $clamp setLocation $x $y
      incr moved
    }
  }
}
utl::info FLW 1050 "$moved clamp cells moved next to their partition pins."
