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
set tree_nets {core_rst_n cfg_rst_n retained_rst_n isolate_n}

proc placed_buffer {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [string match sg13g2_buf_* [$master getName]]
                && [string match place* [lindex [split [$inst getName] /] end]]}]
}

proc pin_of {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [get_pins $name]
}

proc load_position {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [concat [list $iterm] [load_position $iterm]]
    }
  }
  return $loads
}

# Loads split into a number of groups of equal size, each cut along the longer
# side of its box
proc split_loads {loads count} {
  if {$count < 2 || [llength $loads] < 2} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set first [expr {$count / 2}]
  set cut [expr {[llength $sorted] * $first / $count}]
  return [concat [split_loads [lrange $sorted 0 [expr {$cut - 1}]] $first] \
                 [split_loads [lrange $sorted $cut end] [expr {$count - $first}]]]
}

proc add_buffer {loads cell {location {}}} {
  if {![llength $location]} {
    set x 0
    set y 0
    foreach load $loads {
      set x [expr {$x + [lindex $load 1]}]
      set y [expr {$y + [lindex $load 2]}]
    }
    set count [llength $loads]
    set location [list [expr {$x / $count}] [expr {$y / $count}]]
  }
  incr ::tree_buffers
  set buffer [insert_buffer -buffer_cell $cell -buffer_name reset_tree -net_name reset_tree \
    -load_pins [lmap load $loads {pin_of [lindex $load 0]}] \
    -location [lmap value $location {ord::dbu_to_microns $value}]]
  set inst [sta::sta_to_db_inst $buffer]
  if {$inst eq "NULL"} {
    utl::error FLW 1045 "A tree buffer was not inserted."
  }
  return [[$inst findITerm X] getNet]
}

proc span_of {loads} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  return [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                                     + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc build_tree {net} {
  set loads [input_loads $net]
  if {[llength $loads] <= 8} return
  # Leaves drive up to eight loads, and every level splits evenly above them
  set leaves [expr {int(ceil([llength $loads] / 8.0))}]
  set levels [expr {max(1, int(ceil(log($leaves) / log(8) - 1e-9)))}]
  set count [expr {min(8, int(ceil(pow($leaves, 1.0 / $levels) - 1e-9)))}]
  foreach group [split_loads $loads $count] {
    if {[llength $group] < 2} continue
    set span [span_of $group]
    set cell [expr {$span > 600 ? "sg13g2_buf_16" : ($span > 150 ? "sg13g2_buf_8" : "sg13g2_buf_4")}]
    build_tree [add_buffer $group $cell]
  }
}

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
