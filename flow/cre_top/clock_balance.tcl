# =============================================================================
# clock_balance.tcl
# Delay stages in front of early clock leaves
# =============================================================================

# The tree is built without balancing the clock gates' subtrees, which would
# delay every register to the latest estimate. Here each leaf whose registers
# come early is delayed instead, by delay cells stacked in front of its driver,
# until the registers of both clocks end near a common target. The target is
# the 90th percentile of the register arrivals, so that a few far registers do
# not set it, or ::clock_balance_floor where that is later (post_cts.tcl sets
# it to the partitions' registers). A leaf that also drives buffers, clock gates or a partition is
# not delayed as a whole, since that would delay their subtrees too: its
# registers move to a delay stage of their own, which the next pass treats as
# a leaf like any other. That stage is a buf_8 at the registers' centre, and
# delay cells only ever drive a buffer or a gate, since a delay cell or a buf_1
# on a leaf gave clock slews up to 694 ps at the typical corner.
set block [ord::get_db_block]
set tolerance 0.08
set stage_cells {{0.45 sg13g2_dlygate4sd3_1} {0.15 sg13g2_dlygate4sd1_1} {0.0 sg13g2_buf_1}}

proc leaf_arrivals {} {
  set block [ord::get_db_block]
  set leaves [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match *lgcp* [$master getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
    if {![string is double -strict $arrival]} continue
    dict lappend leaves [[$clock getNet] getName] $arrival
  }
  return $leaves
}

proc leaf_driver {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      foreach pin {A CLK} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL"} {
          return [list $inst $pin]
        }
      }
    }
  }
  return {}
}

# A net counts as a leaf only if it clocks registers alone, since a delay in
# front of a net that also drives buffers or gates moves their registers too.
proc pure_leaf {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [regexp {_(buf|inv|dly|lgcp|slgcp)} [$master getName]]} {
      return 0
    }
  }
  return 1
}

proc register_clock_pins {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {_(buf|inv|dly|lgcp|slgcp)} [$master getName]]} continue
    lappend pins $iterm
  }
  return $pins
}

# Middle of the partition row
set ::balance_row_middle 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cre_channel"} {
    set box [$inst getBBox]
    set ::balance_row_middle [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# -----------------------------------------------------------------------------
# Target
# -----------------------------------------------------------------------------
tree_parasitics
set leaves [leaf_arrivals]
set all {}
dict for {net values} $leaves {
  lappend all {*}$values
}
set all [lsort -real $all]
set target [lindex $all [expr {int(0.9 * ([llength $all] - 1))}]]
if {[info exists ::clock_balance_floor] && $::clock_balance_floor > $target} {
  set target $::clock_balance_floor
}
utl::info FLW 1030 [format "Clock leaves %d, registers %d at %.3f to %.3f ns, target %.3f ns." \
  [dict size $leaves] [llength $all] [lindex $all 0] [lindex $all end] $target]

# -----------------------------------------------------------------------------
# Delay stages
# -----------------------------------------------------------------------------
if {![info exists ::balance_stages]} {
  set ::balance_stages 0
}
set ::balance_split_leaves 0

# Clock gates first: where every register below a gate is early, the delay
# goes in front of the gate, so that the gate's own clock comes later with its
# registers and its enable path keeps the time that a delay below it would
# take away.
proc registers_below {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        return {}
      }
      if {[regexp {_(buf|inv|dly|lgcp|slgcp)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend found "[$inst getName]/CLK"
      }
    }
  }
  return $found
}

set ::balance_gate_stages 0
for {set pass 1} {$pass <= 8} {incr pass} {
  set added 0
  foreach inst [$block getInsts] {
    if {![string match *lgcp* [[$inst getMaster] getName]]} continue
    set gclk [$inst findITerm GCLK]
    if {$gclk eq "NULL" || [$gclk getNet] eq "NULL"} continue
    set registers [registers_below [$gclk getNet]]
    if {![llength $registers]} continue
    set latest [tcl::mathfunc::max {*}[lmap pin $registers {get_property [get_pins $pin] arrival_max_rise}]]
    set deficit [expr {$target - $latest}]
    if {$deficit <= $tolerance} continue
    foreach choice $stage_cells {
      lassign $choice above cell
      if {$deficit > $above} break
    }
    set box [$inst getBBox]
    set name clock_balance_[incr ::balance_stages]
    insert_buffer -buffer_cell $cell -buffer_name $name -net_name $name \
      -load_pins [get_pins "[$inst getName]/CLK"] \
      -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    incr added
    incr ::balance_gate_stages
  }
  if {!$added} break
  detailed_placement
  tree_parasitics
  utl::info FLW 1034 "Gate pass $pass: $added delay stages in front of clock gates."
}
set leaves [leaf_arrivals]

for {set pass 1} {$pass <= 8} {incr pass} {
  set added 0
  dict for {net values} $leaves {
    set deficit [expr {$target - [mean $values]}]
    if {$deficit <= $tolerance} continue
    foreach choice $stage_cells {
      lassign $choice above cell
      if {$deficit > $above} break
    }
    set name clock_balance_[incr ::balance_stages]
    if {[pure_leaf $net]} {
      set driver [leaf_driver $net]
      if {![llength $driver]} continue
      lassign $driver inst pin
      set box [$inst getBBox]
      insert_buffer -buffer_cell $cell -buffer_name $name -net_name $name \
        -load_pins [get_pins "[$inst getName]/$pin"] \
        -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    } else {
      set registers [register_clock_pins $net]
      if {![llength $registers]} continue
      # Registers on the two sides of the partition row get a stage each, since
      # one stage at their centre would stand inside the row and be legalized
      # to one side, with a clock wire across the row (1.46 ns of clock slew
      # at a window control copy in run 11).
      set sides [dict create]
      foreach iterm $registers {
        set box [[$iterm getInst] getBBox]
        dict lappend sides [expr {[$box yMin] > $::balance_row_middle}] $iterm
      }
      set first 1
      dict for {side group} $sides {
        if {!$first} {
          set name clock_balance_[incr ::balance_stages]
        }
        set first 0
        set x 0
        set y 0
        foreach iterm $group {
          set box [[$iterm getInst] getBBox]
          set x [expr {$x + [$box xMin]}]
          set y [expr {$y + [$box yMin]}]
        }
        set count [llength $group]
        insert_buffer -buffer_cell sg13g2_buf_8 -buffer_name $name -net_name $name \
          -load_pins [lmap iterm $group {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}] \
          -location [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]]
      }
      incr ::balance_split_leaves
    }
    incr added
  }
  if {!$added} break
  detailed_placement
  tree_parasitics
  set leaves [leaf_arrivals]
  utl::info FLW 1031 "Balance pass $pass: $added delay stages."
}

set all {}
dict for {net values} $leaves {
  lappend all {*}$values
}
set all [lsort -real $all]
set ::clock_balance_target $target
utl::info FLW 1032 [format "Registers now at %.3f to %.3f ns (10%% to 90%%: %.3f to %.3f ns), %d delay stages." \
  [lindex $all 0] [lindex $all end] [lindex $all [expr {int(0.1 * ([llength $all] - 1))}]] \
  [lindex $all [expr {int(0.9 * ([llength $all] - 1))}]] $::balance_stages]
utl::info FLW 1033 "Registers of $::balance_split_leaves mixed leaves moved to delay stages of their own."

