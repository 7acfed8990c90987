# =============================================================================
# gate_split.tcl
# Clock gates split by the position of their registers
# =============================================================================

# A gate whose registers lie in both bands, or far apart in one, gets a subtree
# that reaches them 1 to 2 ns after the rest of the tree. Before the tree is
# built, such a gate is copied once for each further cluster of its registers,
# and the copy is placed at that cluster. The copies share the gate's clock,
# enable and test inputs, so every register keeps exactly its clock.
set block [ord::get_db_block]

# The tree is balanced on a global route (post_cts.tcl), over which the
# router spends minutes for a net of 7,000 loads, so the scan trees are built
# first. Built later in the stage, their first buffer stopped with EST-0104.
source [file dirname [file normalize [info script]]]/scan_tree.tcl

# Clock nets are routed on Metal4 and Metal5 (scan_tree.tcl), so the tree is
# built and balanced with their mean resistance and capacitance. With the
# platform's figure, near that of Metal2, long branches came out up to 1 ns
# off their estimate once routed, and hold between neighbouring scan flops
# failed by 0.33 ns.
set_wire_rc -clock -resistance 6.58e-04 -capacitance 1.26e-04

set span_limit [ord::microns_to_dbu 300.0]

proc register_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $iterms]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc position {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Clusters of a gate's loads, by k-means from the two loads furthest apart
proc clusters {iterms count} {
  set seeds [list [position [lindex $iterms 0]]]
  while {[llength $seeds] < $count} {
    set far {}
    set far_distance -1
    foreach iterm $iterms {
      lassign [position $iterm] x y
      set nearest inf
      foreach seed $seeds {
        lassign $seed sx sy
        set nearest [expr {min($nearest, abs($x - $sx) + abs($y - $sy))}]
      }
      if {$nearest > $far_distance} {
        set far_distance $nearest
        set far [list $x $y]
      }
    }
    lappend seeds $far
  }

  for {set round 0} {$round < 10} {incr round} {
    set groups [lrepeat $count {}]
    foreach iterm $iterms {
      lassign [position $iterm] x y
      set best 0
      set best_distance inf
      for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $seeds $index] sx sy
        set distance [expr {abs($x - $sx) + abs($y - $sy)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      lset groups $best [concat [lindex $groups $best] [list $iterm]]
    }
    set seeds {}
    foreach group $groups {
      if {[llength $group]} {
        lappend seeds [centre $group]
      } else {
        lappend seeds {0 0}
      }
    }
  }
  return [lsearch -all -inline -not -exact $groups {}]
}

proc span {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [position $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

# -----------------------------------------------------------------------------
# Split
# -----------------------------------------------------------------------------
set gates {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set copies 0
set split 0
foreach gate $gates {
  set output [$gate findITerm GCLK]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  set loads [register_loads $net]
  if {[llength $loads] < 2 || [span $loads] <= $span_limit} continue

  set count 2
  while {$count < [llength $loads]} {
    set groups [clusters $loads $count]
    set widest 0
    foreach group $groups {
      set widest [expr {max($widest, [span $group])}]
    }
    if {$widest <= $span_limit} break
    incr count
  }
  incr split

  # The gate keeps the largest group, and each other group gets a copy.
  set groups [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $groups]
  foreach group [lrange $groups 1 end] {
    set name clock_gate_split_[incr copies]
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach iterm [$gate getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net eq "NULL" || [$iterm isOutputSignal]} continue
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      [$copy findITerm [[$iterm getMTerm] getName]] connect $pin_net
    }
    set new_net [odb::dbNet_create $block $name]
    [$copy findITerm GCLK] connect $new_net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $new_net
    }
    lassign [centre $group] x y
    $copy setLocation [expr {int($x)}] [expr {int($y)}]
    $copy setPlacementStatus PLACED
  }
}

global_connect
detailed_placement
check_placement -verbose
utl::info FLW 1020 "Clock gates split: $split, copies added: $copies."
