# =============================================================================
# rebuffer_chains.tcl
# Removal of chained rebuffer cells
# =============================================================================

# Setup repair strings long chains of single-load rebuffer cells on some side
# paths (40 in a row, 4.2 ns, on the completion log's reset input), and then
# fails on them. remove_rebuffer_chains takes out every chain of three or
# more, and with hold also the hold buffers, and returns the count removed.

proc single_load {inst} {
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return NULL
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  return [expr {[llength $loads] == 1 ? [lindex $loads 0] : "NULL"}]
}

proc rebuffer_cell {inst} {
  return [string match rebuffer* [lindex [split [$inst getName] /] end]]
}

proc remove_rebuffer_chains {with_hold} {
  set block [ord::get_db_block]
  set next [dict create]
  set has_previous [dict create]
  foreach inst [$block getInsts] {
    if {![rebuffer_cell $inst]} continue
    set load [single_load $inst]
    if {$load ne "NULL" && [rebuffer_cell $load]} {
      dict set next [$inst getName] $load
      dict set has_previous [$load getName] 1
    }
  }

  set removed {}
  set chains 0
  dict for {name load} $next {
    if {[dict exists $has_previous $name]} continue
    set chain [list $name]
    set current $load
    while {$current ne "NULL"} {
      lappend chain [$current getName]
      set current [expr {[dict exists $next [$current getName]] ? [dict get $next [$current getName]] : "NULL"}]
    }
    if {[llength $chain] >= 3} {
      lappend removed {*}$chain
      incr chains
    }
  }

  set hold_buffers 0
  if {$with_hold} {
    foreach inst [$block getInsts] {
      if {[string match hold* [lindex [split [$inst getName] /] end]]} {
        lappend removed [$inst getName]
        incr hold_buffers
      }
    }
  }

  utl::info FLW 1042 "$chains rebuffer chains ([expr {[llength $removed] - $hold_buffers}] cells) and $hold_buffers hold buffers removed."

  # As objects, since remove_buffers strips every buffer when no name matches
  set cells [lmap name $removed {get_cells $name}]
  if {[llength $cells] != [llength $removed]} {
    utl::error FLW 1047 "Only [llength $cells] of [llength $removed] buffers found."
  }
  if {[llength $cells]} {
    remove_buffers {*}$cells
  }
  return [llength $removed]
}
