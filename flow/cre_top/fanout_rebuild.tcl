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
# Logic that reads a reset as data stays on the root net, so that its paths do
# not pass through the whole tree.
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

# -----------------------------------------------------------------------------
# Chained data nets
# -----------------------------------------------------------------------------
# The same virtual repair leaves some high-fanout data nets as chains of small
# buffers too. One select of the in-flight table ran through six buf_1 and
# buf_2 in series (3 ns, the worst setup path of the first routed top). Every
# net whose placement buffers stand three or more deep gets a tree by position.
proc placed_depth {net} {
  set depth 0
  set buffers {}
  set level [list $net]
  while {[llength $level]} {
    set next {}
    foreach current $level {
      foreach iterm [$current getITerms] {
        if {[$iterm isInputSignal] && [placed_buffer $iterm]} {
          lappend buffers [[$iterm getInst] getName]
          lappend next [[[$iterm getInst] findITerm X] getNet]
        }
      }
    }
    if {[llength $next]} {
      incr depth
    }
    set level $next
  }
  return [list $depth $buffers]
}

set chained {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getName] in $tree_nets || [llength [$net getBTerms]]} continue
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL" || [placed_buffer $driver]} continue
  lassign [placed_depth $net] depth buffers
  if {$depth >= 3 && [llength [input_loads $net]] + [llength $buffers] >= 16} {
    lappend chained [list $driver $buffers]
  }
}

set removed {}
foreach entry $chained {
  lappend removed {*}[lindex $entry 1]
}
set cells [lmap name $removed {get_cells $name}]
if {[llength $cells] != [llength $removed]} {
  utl::error FLW 1047 "Only [llength $cells] of [llength $removed] chained buffers found."
}
if {[llength $cells]} {
  remove_buffers {*}$cells
}

set ::tree_name data_tree
foreach entry $chained {
  set driver [lindex $entry 0]
  set net [$driver getNet]
  set loads [input_loads $net]
  set before $::tree_buffers
  set box [[$driver getInst] getBBox]
  set cell [expr {[llength $loads] > 32 ? "sg13g2_buf_16" : "sg13g2_buf_8"}]
  build_tree [add_buffer $loads $cell [list [$box xMax] [$box yMin]]]
  utl::info FLW 1042 [format "%s: %d loads, %d chained buffers replaced by %d." [$net getName] \
    [llength $loads] [llength [lindex $entry 1]] [expr {$::tree_buffers - $before}]]
}

# -----------------------------------------------------------------------------
# Scan outputs and SRAM outputs
# -----------------------------------------------------------------------------
# A scan output port was driven across the die by an inv_1 (4.5 ns, 708 fF).
# Each gets a buffer at its pin, and repair below sizes the wire up to it.
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set name [string map {[ _ ] {}} [$bterm getName]]_buffer
  insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [[$bterm getNet] getName]] \
    -buffer_name $name -net_name ${name}_net \
    -location [list [ord::dbu_to_microns [expr {[$pin xMax] + 4000}]] [ord::dbu_to_microns [$pin yMin]]]
}

# The SRAM outputs are limited to 64 fF at the fast corner, which the flow
# does not load, so repair keeps them under that at the slow corner too.
set sram_outputs {}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend sram_outputs [pin_of $iterm]
    }
  }
}
set_max_capacitance 0.048 $sram_outputs
utl::info FLW 1039 "[llength $sram_outputs] SRAM outputs limited to 48 fF."
