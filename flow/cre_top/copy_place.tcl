# =============================================================================
# copy_place.tcl
# Register copies moved to the centre of their loads
# =============================================================================

# The sequencer's register copies each have one input from the sequencer and
# many loads far from it, so the placer, which weighs every net alike, leaves
# them by the sequencer. Each is moved to the centre of its loads before
# legalization.
set block [ord::get_db_block]

# Loads of a net, through its buffers and up to two gates, so that the gate
# in front of the clamp enable does not stand for its 868 clamps
proc net_loads {net depth} {
  set loads {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    set master [$inst getMaster]
    set buffer [string match sg13g2_buf_* [$master getName]]
    if {[$master isBlock] || [$master isSequential] || (!$buffer && $depth == 0)} {
      lappend loads $load
      continue
    }
    set next [expr {$buffer ? $depth : $depth - 1}]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend loads {*}[net_loads [$output getNet] $next]
      }
    }
  }
  return $loads
}

set moved 0
foreach inst [$block getInsts] {
  if {![string match u_pwrseq/u_*_copy/* [$inst getName]]} continue
  if {![[$inst getMaster] isSequential]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || ![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set x 0.0
    set y 0.0
    set count 0
    foreach load [net_loads $net 2] {
      set box [[$load getInst] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
    if {$count == 0} continue
    $inst setLocation [expr {round($x / $count)}] [expr {round($y / $count)}]
    incr moved
    utl::info FLW 1052 "[$inst getName] moved to the centre of its $count loads."
  }
}
if {$moved == 0} {
  utl::error FLW 1053 "No register copy of the sequencer was found to place."
}
