# =============================================================================
# scan_stitch.tcl
# Scan chains stitched by location
# =============================================================================

set block  [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 930 "Scan port $name is missing."
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc pin_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# -----------------------------------------------------------------------------
# Scan flops and synchronizer pairs
# -----------------------------------------------------------------------------
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    lappend flops $inst
  }
}

# A first stage takes its D from a port or a tie cell and feeds only the D of
# the next flop. Its successor always follows it in the chain, so no chain
# ends on it and its output feeds nothing but the second stage.
set follower [dict create]
foreach inst $flops {
  set d_net [[$inst findITerm D] getNet]
  set q_net [[$inst findITerm Q] getNet]
  if {$d_net eq "NULL" || $q_net eq "NULL"} continue
  set outside [expr {[llength [$d_net getBTerms]] > 0}]
  foreach iterm [$d_net getITerms] {
    if {[$iterm isOutputSignal] && [string match *tie* [[[$iterm getInst] getMaster] getName]]} {
      set outside 1
    }
  }
  set loads {}
  foreach iterm [$q_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {!$outside || [llength $loads] != 1 || [llength [$q_net getBTerms]]} continue
  set load [lindex $loads 0]
  if {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] findMTerm SCD] ne "NULL"} {
    dict set follower $inst [$load getInst]
  }
}
set followers [dict values $follower]

set units {}
foreach inst $flops {
  if {$inst in $followers} continue
  set members [list $inst]
  if {[dict exists $follower $inst]} {
    lappend members [dict get $follower $inst]
  }
  lappend units [list {*}[center $inst] $members]
}

# -----------------------------------------------------------------------------
# Order
# -----------------------------------------------------------------------------
# Chain 0 takes the southmost band of flops and chain N-1 the northmost. Each
# band is walked in an even number of rows, east on one row and west on the
# next, so that every chain starts and ends at the west edge with its ports.
set units  [lsort -integer -index 1 $units]
set count  [llength $units]
set row_height [ord::microns_to_dbu 40.0]
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last  [expr {($chain + 1) * $count / $chains - 1}]
  set band  [lrange $units $first $last]
  set span  [expr {[lindex $band end 1] - [lindex $band 0 1]}]
  set rows  [expr {2 * max(1, round(double($span) / (2 * $row_height)))}]
  set order {}
  for {set row 0} {$row < $rows} {incr row} {
    set slice [lrange $band [expr {$row * [llength $band] / $rows}] \
                            [expr {($row + 1) * [llength $band] / $rows - 1}]]
    if {$row % 2} {
      set slice [lsort -integer -decreasing -index 0 $slice]
    } else {
      set slice [lsort -integer -increasing -index 0 $slice]
    }
    foreach unit $slice {
      lappend order {*}[lindex $unit 2]
    }
  }
  lappend orders $order
}

# -----------------------------------------------------------------------------
# Stitch
# -----------------------------------------------------------------------------
set enable_net [port_net $block scan_en]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $orders $chain]
  set net [port_net $block "scan_in\[$chain\]"]
  foreach inst $order {
    [$inst findITerm SCD] connect $net
    [$inst findITerm SCE] connect $enable_net
    set net [pin_net $block $inst Q]
  }

  # scan_out is tied low in the RTL; the tie goes once the port is rewired.
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old ne "NULL" && ![llength [$old getBTerms]]} {
    set rest [$old getITerms]
    if {[llength $rest] == 1} {
      set tie [[lindex $rest 0] getInst]
      if {[string match *tie* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $old
      }
    }
  }

  puts $report [format "chain %d  length %5d  first %s  last %s" $chain [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report
utl::info FLW 931 "Stitched [llength $flops] scan flops into $chains chains, [dict size $follower] synchronizer pairs kept together."
