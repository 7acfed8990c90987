# =============================================================================
# check_floorplan.tcl
# Placed partition against its floorplan and scan targets
# =============================================================================

set aspect_target 1.3
set aspect_margin 0.01
set util_band     {0.44 0.52}
set pin_sides {
  south {rd_* desc_* vd_* req_* gnt_* ob_* idle}
  west  {scan_en test_mode scan_in* scan_out*}
  north {clk_core rst_core_n bist_*}
}
set grid_layers   {Metal1 Metal5 TopMetal1}
set signal_layers {Metal2 Metal3 Metal4 Metal5}

# -----------------------------------------------------------------------------
# Flow settings
# -----------------------------------------------------------------------------
# Plain 'NAME = value' lines of the configuration and its includes, with
# $(NAME) references to earlier ones expanded; later lines win, as in make.
proc read_config {path settings} {
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*-?include\s+(\S+)\s*$} $line -> included] && ![string match {*$(*} $included]} {
      set settings [read_config $included $settings]
    } elseif {[regexp {^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
      foreach {reference known} [regexp -all -inline {\$\((\w+)\)} $value] {
        if {[dict exists $settings $known]} {
          set value [string map [list $reference [dict get $settings $known]] $value]
        }
      }
      dict set settings $name $value
    }
  }
  close $file
  return $settings
}
set config [read_config $::env(CONFIG) {}]
proc setting {name} {
  if {![dict exists $::config $name]} {
    utl::error FLW 950 "$::env(CONFIG) sets no $name."
  }
  return [dict get $::config $name]
}

read_db $::env(ODB)
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
proc um {dbu} { return [ord::dbu_to_microns $dbu] }

set failed 0
proc verdict {item problems {figure ""}} {
  if {[llength $problems]} {
    incr ::failed
    puts "FAIL $item $figure"
    foreach problem [lrange $problems 0 19] {
      puts "     $problem"
    }
  } else {
    puts "PASS $item $figure"
  }
}

# -----------------------------------------------------------------------------
# Outline and utilization
# -----------------------------------------------------------------------------
set aspect [expr {double([$die dy]) / [$die dx]}]
verdict "outline aspect" \
  [expr {abs($aspect - $aspect_target) > $aspect_margin * $aspect_target ? [list "height over width is $aspect, not $aspect_target"] : {}}] \
  [format "%.3f (%.1f x %.1f um)" $aspect [um [$die dx]] [um [$die dy]]]

set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set util [expr {($cell_area + $macro_area) / $core_area}]
lassign $util_band low high
verdict "placed utilization within [expr {100 * $low}] to [expr {100 * $high}]%" \
  [expr {$util < $low || $util > $high ? [list "utilization is [format %.1f [expr {100 * $util}]]%"] : {}}] \
  [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" [expr {100 * $util}] $cell_area $macro_area $core_area]

# -----------------------------------------------------------------------------
# SRAM columns
# -----------------------------------------------------------------------------
# The side an SRAM's pins face, from the mean of its signal pins.
proc pin_side {inst} {
  set box [$inst getBBox]
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    set x [expr {$x + ([$pin xMin] + [$pin xMax]) / 2.0}]
    set y [expr {$y + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr count
  }
  set x [expr {$x / $count}]
  set y [expr {$y / $count}]
  set distance [dict create \
    west  [expr {$x - [$box xMin]}] east  [expr {[$box xMax] - $x}] \
    south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
  return [lindex [lsort -real -stride 2 -index 1 $distance] 0]
}

set sram_master [setting SRAM_MASTER]
set sides [dict create]
foreach inst $macros {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  foreach side {west east} {
    if {[string match *$side* [$inst getName]]} {
      dict lappend sides $side $inst
    }
  }
}
set problems {}
foreach {side faces} {west east east west} {
  if {![dict exists $sides $side] || [llength [dict get $sides $side]] != 1} {
    lappend problems "no single $sram_master instance named for the $side side"
    continue
  }
  set inst [dict get $sides $side]
  set name [$inst getName]
  set placed [$inst getOrient]
  set wanted [setting SRAM_[string toupper $side]_ORIENT]

  # The configured orientation, tried on the instance in memory only
  set origin [$inst getLocation]
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setOrient $wanted
  set configured [pin_side $inst]
  $inst setOrient $placed
  $inst setLocation {*}$origin
  $inst setPlacementStatus $status
  if {$configured ne $faces} {
    lappend problems "the configuration turns $name $wanted, so its pins face $configured, not $faces"
  }

  if {$placed ne $wanted} {
    lappend problems "$name is placed $placed, the configuration says $wanted"
  }
  set actual [pin_side $inst]
  if {$actual ne $faces} {
    lappend problems "$name pins face $actual, not $faces"
  }
  set box [$inst getBBox]
  set edge [expr {$side eq "west" ? [$box xMin] == [$core xMin] : [$box xMax] == [$core xMax]}]
  if {!$edge || [$box yMax] != [$core yMax]} {
    lappend problems "$name is not flush with the north and $side core edges"
  }
  puts [format "     %s %s at (%.2f, %.2f), pins face %s" $name $placed [um [$box xMin]] [um [$box yMin]] $actual]
}
verdict "SRAM columns, orientation and pin edges" $problems

# Keep-out: no cell within the halo of a macro.
set halo [ord::microns_to_dbu [setting SRAM_HALO]]
set problems {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set m [$macro getBBox]
    if {[$box xMin] < [$m xMax] + $halo && [$m xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$m yMax] + $halo && [$m yMin] - $halo < [$box yMax]} {
      lappend problems "[$inst getName] lies within [setting SRAM_HALO] um of [$macro getName]"
    }
  }
}
verdict "keep-out of [setting SRAM_HALO] um around every macro" $problems

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
set problems {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set want ""
  dict for {side patterns} $pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set want $side
      }
    }
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend problems "$name has no pin shape"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  } elseif {[$box xMin] == [$die xMin]} {
    set side west
  } elseif {[$box xMax] == [$die xMax]} {
    set side east
  } else {
    set side inside
  }
  if {$want eq ""} {
    lappend problems "$name has no planned edge"
  } elseif {$side ne $want} {
    lappend problems "$name is on the $side edge, not $want"
  }
  if {$layer ni $signal_layers} {
    lappend problems "$name is on $layer"
  }
}
verdict "pin edges by interface" $problems

# -----------------------------------------------------------------------------
# Layers
# -----------------------------------------------------------------------------
set problems {}
if {[setting MAX_ROUTING_LAYER] ne "Metal5"} {
  lappend problems "MAX_ROUTING_LAYER is [setting MAX_ROUTING_LAYER], not Metal5"
}
if {[setting MIN_ROUTING_LAYER] ni {Metal1 Metal2}} {
  lappend problems "MIN_ROUTING_LAYER is [setting MIN_ROUTING_LAYER]"
}
set supply_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      set layer [[$sbox getTechLayer] getName]
      if {$layer ni $grid_layers} {
        lappend problems "[$net getName] has a strap on $layer"
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_pins [[$box getTechLayer] getName]
      }
    }
  }
}
if {![llength $supply_pins] || [lsort -unique $supply_pins] ne "TopMetal1"} {
  lappend problems "supply pins on [lsort -unique $supply_pins], not TopMetal1 alone"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} continue
    if {[[$shape getTechLayer] getName] ni $signal_layers} {
      lappend problems "[$net getName] is routed on [[$shape getTechLayer] getName]"
    }
  }
}
verdict "signals on Metal2 to Metal5, grid on [join $grid_layers {, }]" $problems

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
# Each chain is followed from its scan_in port through SCD and Q, and through
# any buffers that repair put in, to its scan_out port.
# The next scan flop (its SCD) or scan_out port behind a net, searched
# through buffers and inverters: {flop net} or {port name}.
proc next_stage {net} {
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || $net in $seen} continue
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return [list flop $inst]
      }
      if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return {}
}

set chains [setting SCAN_CHAINS]
set flop_count [llength [$block getInsts]]
set problems {}
set stitched [dict create]
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last ""
  set end ""
  while {$length <= $flop_count} {
    lassign [next_stage $net] kind found
    if {$kind ne "flop"} {
      set end $found
      break
    }
    incr length
    set last $found
    dict incr stitched [$found getName]
    set net [[$found findITerm Q] getNet]
  }
  lappend lengths $length
  if {$end ne "scan_out\[$chain\]"} {
    lappend problems "scan_in\[$chain\] does not reach scan_out\[$chain\] (after $length flops)"
    continue
  }

  # A chain must not end on a synchronizer's first stage, a flop whose D
  # comes from a port or a tie cell.
  set d_net [[$last findITerm D] getNet]
  if {$d_net ne "NULL"} {
    set outside [llength [$d_net getBTerms]]
    foreach iterm [$d_net getITerms] {
      if {[$iterm isOutputSignal] && [string match *tie* [[[$iterm getInst] getMaster] getName]]} {
        set outside 1
      }
    }
    if {$outside} {
      lappend problems "chain $chain ends on [$last getName], a synchronizer's first stage"
    }
  }
}

set flops 0
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if {[$cell findMTerm SCD] ne "NULL"} {
    incr flops
    if {![dict exists $stitched [$inst getName]]} {
      lappend problems "[$inst getName] is on no chain"
    }
  } elseif {[regexp {^sg13g2_(df|dlh|dll)} [$cell getName]]} {
    lappend problems "[$inst getName] is a [$cell getName] without scan"
  }
}
verdict "$chains scan chains through all $flops scan flops" $problems "(lengths [join $lengths {, }])"

puts "RESULT [expr {$failed ? "FAIL" : "PASS"}]"
if {$failed} {
  exit 1
}
