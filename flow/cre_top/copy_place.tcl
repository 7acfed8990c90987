# =============================================================================
# copy_place.tcl
# Register copies moved to the centre of their loads
# =============================================================================

# The register copies of the sequencer and the window control each have one
# input from their unit and many loads far from it, so the placer, which
# weighs every net alike, leaves them by their unit. Each is moved to the
# centre of its loads before legalization.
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
  if {![string match u_pwrseq/u_*_copy/* [$inst getName]]
      && ![string match u_axi_regs/u_window_ctrl/u_*_copy/* [$inst getName]]} continue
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
    set cx [expr {round($x / $count)}]
    set cy [expr {round($y / $count)}]
    $inst setLocation $cx $cy
    incr moved
    utl::info FLW 1052 "[$inst getName] moved to the centre of its $count loads."
    # A single gate behind the copy (the test-mode OR in front of the clamp
    # enable) goes with it, or the copy's output would run back to the
    # sequencer and out again (0.8 ns in run 9). The scan chain's next flop
    # does not count, nor does a buffer on the chain, which global placement
    # added in run 20.
    set sinks {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getName] ne "SCD"
          && ![string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} {
        lappend sinks $load
      }
    }
    if {[llength $sinks] == 1} {
      set gate [[lindex $sinks 0] getInst]
      set master [$gate getMaster]
      if {![$master isBlock] && ![$master isSequential]
          && ![string match sg13g2_buf_* [$master getName]]} {
        $gate setLocation $cx $cy
        utl::info FLW 1054 "[$gate getName] moved with [$inst getName]."
      }
    }
  }
}
if {$moved == 0} {
  utl::error FLW 1053 "No register copy of the sequencer was found to place."
}

# Idle clamp enables
# Each copy and the test-mode gate behind it go to the idle clamp that they
# close, which clamp_place.tcl has put at its partition pin.
set idle_moved 0
foreach inst [$block getInsts] {
  if {![string match u_pwrseq/g_idle*u_idle_copy/* [$inst getName]]} continue
  if {![[$inst getMaster] isSequential]} continue
  set cone [list $inst]
  set clamp ""
  set frontier [list $inst]
  for {set depth 0} {$depth < 4 && $clamp eq "" && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach cell $frontier {
      foreach output [$cell getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach load [[$output getNet] getITerms] {
          if {![$load isInputSignal] || [[$load getMTerm] getName] eq "SCD"} continue
          set gate [$load getInst]
          if {[string match *u_idle_clamp/* [$gate getName]]} {
            set clamp $gate
          } elseif {![[$gate getMaster] isSequential] && ![[$gate getMaster] isBlock]} {
            lappend next $gate
          }
        }
      }
    }
    lappend cone {*}$next
    set frontier $next
  }
  if {$clamp eq ""} {
    utl::error FLW 1055 "[$inst getName] reaches no idle clamp."
  }
  set box [$clamp getBBox]
  foreach cell $cone {
    $cell setLocation [$box xMin] [$box yMin]
  }
  incr idle_moved
  utl::info FLW 1056 "[$inst getName] and [expr {[llength $cone] - 1}] gates moved to [$clamp getName]."
}
if {$idle_moved != 4} {
  utl::error FLW 1057 "$idle_moved idle clamp enable copies placed, not 4."
}
