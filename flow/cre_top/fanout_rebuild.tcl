# =============================================================================
# fanout_rebuild.tcl
# Reset and isolation trees rebuilt on the final placement
# =============================================================================

# Timing-driven placement keeps the buffers of its last virtual repair, and on
# the resets and the isolation enable those trees were built while the cells
# still moved. They end as chains of a dozen small buffers across the die
# (3.3 ns late on the core reset's recovery), and repair_design alone chains
# fanout buffers in the same way (5.3 ns on isolate_n). Each of these nets
# gets a tree of its own instead: one root buffer at the driver, then groups
# of at most eight loads split by position, each with a buffer at its centre.
set block [ord::get_db_block]

# The repair that follows this hook works to the flow's tighter transition
# limit (TOP_MAX_TRANSITION in config.mk).
set_max_transition $::env(TOP_MAX_TRANSITION) [current_design]

set tree_nets {core_rst_n cfg_rst_n retained_rst_n isolate_n}

proc placed_buffer {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [string match sg13g2_buf_* [$master getName]]
                && [string match place* [lindex [split [$inst getName] /] end]]}]
}

source [file dirname [file normalize [info script]]]/buffer_tree.tcl

# -----------------------------------------------------------------------------
# Old buffers
# -----------------------------------------------------------------------------
set drivers {}
set removed {}
foreach name $tree_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 1043 "No net $name for a reset or isolation tree."
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    utl::error FLW 1044 "Net $name has no cell driver."
  }
  lappend drivers $driver
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {[$iterm isInputSignal] && [placed_buffer $iterm]} {
        lappend removed [[$iterm getInst] getName]
        lappend pending [[[$iterm getInst] findITerm X] getNet]
      }
    }
  }
}

# Buffers go to remove_buffers as objects, one name at a time, since a list
# of names is escaped once more and then matches nothing, and with nothing
# matched it strips every buffer in the design.
set cells [lmap name $removed {get_cells $name}]
if {[llength $cells] != [llength $removed]} {
  utl::error FLW 1046 "Only [llength $cells] of [llength $removed] placement buffers found."
}
if {[llength $cells]} {
  remove_buffers {*}$cells
}
utl::info FLW 1040 "[llength $removed] placement buffers removed from the reset and isolation nets."

# -----------------------------------------------------------------------------
# New trees
# -----------------------------------------------------------------------------
set ::tree_buffers 0
set ::tree_name reset_tree
# Logic that reads a reset as data (core_in_reset, for one) stays on the root
# net, so that its paths do not pass through the whole tree.
foreach driver $drivers {
  set net [$driver getNet]
  set loads [input_loads $net]
  set resets [lmap load $loads {
    expr {[[[lindex $load 0] getMTerm] getName] eq "RESET_B" ? $load : [continue]}
  }]
  if {[llength $resets]} {
    set loads $resets
  }
  set before $::tree_buffers
  set box [[$driver getInst] getBBox]
  build_tree [add_buffer $loads sg13g2_buf_16 [list [$box xMax] [$box yMin]]]
  utl::info FLW 1041 [format "%s: %d loads, %d tree buffers." [$net getName] [llength $loads] \
    [expr {$::tree_buffers - $before}]]
}
