# =============================================================================
# targets.tcl
# Floorplan, supply and clock targets of one level
# =============================================================================

set level    $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

set failed 0
proc um {dbu} { return [ord::dbu_to_microns $dbu] }
proc plain {name} { return [string map {\\ {}} $name] }
proc need {path} {
  if {![file exists $path]} {
    error "$path is missing"
  }
}

# One target: the body sets measured, and appends to problems and notes.
# An error in the body, such as a missing file, fails the target.
proc check {name target database body} {
  set ::measured ""
  set ::problems {}
  set ::notes {}
  set ::figure_only 0
  if {[catch {uplevel #0 $body} message]} {
    set ::measured "not measured"
    lappend ::problems $message
  }
  if {[llength $::problems]} {
    set result FAIL
    incr ::failed
  } elseif {$::figure_only} {
    set result MEASURED
  } else {
    set result PASS
  }
  puts [format "%-8s  %-32s  %-24s  %s" $result $name $target $::measured]
  puts [format "%-8s  read  %s" "" $database]
  foreach note $::notes {
    puts [format "%-8s  note  %s" "" $note]
  }
  foreach problem [lrange $::problems 0 19] {
    puts [format "%-8s  fail  %s" "" $problem]
  }
}

# Cell and macro areas against the core and against the rows, which the
# floorplan cuts around each SRAM and its keep-out.
proc utilization {block} {
  set square [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  set cells 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $square}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {![$master isFiller]} {
      set cells [expr {$cells + $area}]
    }
  }
  set rows 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + double([$box dx]) * [$box dy] / $square}]
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $square}]
  return [dict create cells $cells macros $macros core $core_area rows $rows \
    util [expr {100.0 * ($cells + $macros) / $core_area}] \
    row_util [expr {100.0 * $cells / $rows}]]
}

# Latest arrival of clk_core at each pin, with the SDC's derates
proc arrivals {pins} {
  set values {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "no clock arrival at [get_full_name $pin]"
    }
    lappend values [list $arrival [get_full_name $pin]]
  }
  if {![llength $values]} {
    error "no clock pins found"
  }
  set values [lsort -real -index 0 $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + [lindex $value 0]}]
  }
  return [dict create min [lindex $values 0 0] max [lindex $values end 0] \
    mean [expr {$sum / [llength $values]}] count [llength $values] \
    earliest [plain [lindex $values 0 1]] latest [plain [lindex $values end 1]]]
}

# Clock pins of the flops that capture from the sources or launch into the
# sinks. Clock gates also have a CLK pin, so only the given flops count.
proc port_flops {sources sinks flops} {
  set pins {}
  if {[llength $sources]} {
    foreach pin [get_fanout -from $sources -endpoints_only -flat] {
      if {[get_property $pin is_port]} continue
      lappend pins "[get_full_name [get_cells -of_objects $pin]]/CLK"
    }
  }
  if {[llength $sinks]} {
    foreach pin [get_fanin -to $sinks -startpoints_only -flat] {
      if {[get_property $pin is_port]} continue
      lappend pins [get_full_name $pin]
    }
  }
  set found {}
  foreach pin [lsort -unique $pins] {
    if {[dict exists $flops $pin]} {
      lappend found [dict get $flops $pin]
    }
  }
  return $found
}

# Clock pins of the flops on clk_core, by name
proc core_flops {} {
  set flops [dict create]
  foreach pin [all_registers -clock clk_core -clock_pins] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      dict set flops [get_full_name $pin] $pin
    }
  }
  return $flops
}

proc read_parasitics {spef} {
  if {$spef eq "placement"} {
    source $::platform/setRC.tcl
    estimate_parasitics -placement
    return "placement estimate"
  }
  need $spef
  read_spef $spef
  return $spef
}

# Partition ports that carry data, as against clock, reset, scan and test
set data_ports {rd_* desc_* vd_* req_* gnt_* ob_* idle bist_*}

puts [format "%-8s  %-32s  %-24s  %s" Result Item Target Measured]

# =============================================================================
# Partition
# =============================================================================
if {$level eq "cre_channel"} {
  set routed $::env(ROUTED_ODB)
  set placed $::env(PLACED_ODB)

  read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty $sram_lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
  if {[file exists $routed]} {
    read_db $routed
  }

  # ---------------------------------------------------------------------------
  # Utilization
  # ---------------------------------------------------------------------------
  check "partition utilization, routed" "51.5% to 52.5%" $routed {
    need $routed
    set usage [utilization [ord::get_db_block]]
    dict with usage {
      set measured [format "%.2f%%" $util]
      lappend notes [format "cells %.0f um2 without fill, SRAMs %.0f um2, core %.0f um2" $cells $macros $core]
      lappend notes [format "cells over the rows outside the SRAMs and keep-outs: %.2f%% of %.0f um2" $row_util $rows]
      if {$util < 51.5 || $util > 52.5} {
        lappend problems [format "utilization %.2f%% is outside 51.5%% to 52.5%%" $util]
      }
    }
  }

  # Cells only grow after placement, so the placed figure may not exceed the
  # routed target.
  check "partition utilization, placed" "at most 52.5%" $placed {
    need $placed
    set placed_db [odb::dbDatabase_create]
    odb::read_db $placed_db $placed
    set usage [utilization [[$placed_db getChip] getBlock]]
    dict with usage {
      set measured [format "%.2f%%" $util]
      lappend notes [format "cells %.0f um2 without fill, SRAMs %.0f um2, core %.0f um2" $cells $macros $core]
      lappend notes [format "cells over the rows outside the SRAMs and keep-outs: %.2f%% of %.0f um2" $row_util $rows]
      if {$util > 52.5} {
        lappend problems [format "utilization %.2f%% is above 52.5%%" $util]
      }
    }
    odb::dbDatabase_destroy $placed_db
  }

  # ---------------------------------------------------------------------------
  # Outline
  # ---------------------------------------------------------------------------
  check "partition aspect, height/width" "1.3 within 1%" $routed {
    need $routed
    set die [[ord::get_db_block] getDieArea]
    set aspect [expr {double([$die dy]) / [$die dx]}]
    set measured [format "%.4f (%.2f x %.2f um)" $aspect [um [$die dx]] [um [$die dy]]]
    if {abs($aspect - 1.3) > 0.013} {
      lappend problems [format "height over width is %.4f" $aspect]
    }
  }

  # ---------------------------------------------------------------------------
  # Clock insertion
  # ---------------------------------------------------------------------------
  # The figures go to a file for the top's run, which adds its own latency.
  set spef $::env(ROUTED_SPEF)
  check "partition clock insertion" "no limit stated" "$routed, $spef" {
    need $routed
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    lappend notes "parasitics: [read_parasitics $spef]"
    set_propagated_clock [all_clocks]

    set flops [core_flops]
    set all [arrivals [dict values $flops]]
    set inputs  [get_ports -filter "direction == input" $data_ports]
    set outputs [get_ports -filter "direction == output" $data_ports]
    set ports [arrivals [port_flops $inputs $outputs $flops]]

    set measured [format "%.3f to %.3f ns" [dict get $all min] [dict get $all max]]
    lappend notes [format "all %d flops: min %.3f, mean %.3f, max %.3f ns (slow corner, late arrival)" \
      [dict get $all count] [dict get $all min] [dict get $all mean] [dict get $all max]]
    lappend notes [format "%d port flops: min %.3f, mean %.3f, max %.3f ns" \
      [dict get $ports count] [dict get $ports min] [dict get $ports mean] [dict get $ports max]]

    set file [open $::env(CLOCK_FILE) w]
    puts $file "database $routed"
    foreach {key figures} [list flops $all port_flops $ports] {
      foreach field {min mean max count} {
        puts $file "${key}_$field [dict get $figures $field]"
      }
    }
    close $file
    set figure_only 1
  }
}

# =============================================================================
# Top
# =============================================================================
if {$level eq "cre_top"} {
  set top $::env(TOP_ODB)

  read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  foreach sram {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty $sram_lib/${sram}_slow_1p08V_125C.lib
  }
  set channel_lib $::env(CHANNEL_LIB)
  if {[file exists $channel_lib]} {
    read_liberty $channel_lib
  }
  if {[file exists $top]} {
    read_db $top
    set block [ord::get_db_block]
    set die   [$block getDieArea]
  }

  proc supply {bterm} {
    set net [$bterm getNet]
    return [expr {[$bterm getSigType] in {POWER GROUND} || ($net ne "NULL" && [$net getSigType] in {POWER GROUND})}]
  }

  # The four partitions by the index in their instance names
  proc partitions {} {
    set found [dict create]
    foreach inst [$::block getInsts] {
      if {[[$inst getMaster] getName] ne "cre_channel"} continue
      if {![regexp {partition\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
        error "[plain [$inst getName]] has no partition index"
      }
      dict set found $index $inst
    }
    if {[lsort -integer [dict keys $found]] ne {0 1 2 3}} {
      error "partitions found: [lsort -integer [dict keys $found]], not 0 to 3"
    }
    return [lmap index {0 1 2 3} {dict get $found $index}]
  }

  # ---------------------------------------------------------------------------
  # Outline and channels
  # ---------------------------------------------------------------------------
  # The width is set by the partition row and the height by the aspect
  # target, so 5% (about 100 um of height) is taken as the tolerance.
  check "top aspect, width/height" "2 within 5%" $top {
    need $top
    set aspect [expr {double([$die dx]) / [$die dy]}]
    set measured [format "%.3f (%.2f x %.2f um)" $aspect [um [$die dx]] [um [$die dy]]]
    if {abs($aspect - 2.0) > 0.1} {
      lappend problems [format "width over height is %.3f" $aspect]
    }
  }

  check "channels between partitions" "at most 40 um each" $top {
    need $top
    set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [partitions]]
    if {$row ne [partitions]} {
      lappend problems "partitions west to east: [lmap inst $row {plain [$inst getName]}]"
    }
    set widths {}
    foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
      set gap [expr {[um [[$east getBBox] xMin]] - [um [[$west getBBox] xMax]]}]
      lappend widths [format %.2f $gap]
      if {$gap > 40.0 || $gap <= 0.0} {
        lappend problems [format "%.2f um between %s and %s" $gap [plain [$west getName]] [plain [$east getName]]]
      }
    }
    set measured "[join $widths {, }] um"
    set bottoms [lsort -unique [lmap inst $row {[$inst getBBox] yMin}]]
    if {[llength $bottoms] != 1} {
      lappend notes "the partitions do not share one row: south edges at [lmap y $bottoms {um $y}] um"
    }
  }

  # ---------------------------------------------------------------------------
  # Supply taps
  # ---------------------------------------------------------------------------
  check "supply taps per rail" "3 north, 2 east, TM2" $top {
    need $top
    set rails {VDD_AON VDD_CH VSS}
    set counts [dict create]
    foreach bterm [$block getBTerms] {
      if {![supply $bterm]} continue
      set rail [[$bterm getNet] getName]
      if {$rail ni $rails} {
        lappend problems "supply pin [$bterm getName] on $rail"
        continue
      }
      foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        set layers [lsort -unique [lmap shape [$bpin getBoxes] {[$shape getTechLayer] getName}]]
        if {$layers ne "TopMetal2"} {
          lappend problems "$rail pin on [join $layers {, }]"
        }
        if {[$box yMax] == [$die yMax]} {
          set side north
        } elseif {[$box xMax] == [$die xMax]} {
          set side east
        } elseif {[$box yMin] == [$die yMin]} {
          set side south
        } elseif {[$box xMin] == [$die xMin]} {
          set side west
        } else {
          set side inside
        }
        dict incr counts "$rail $side"
      }
    }
    set summary {}
    foreach rail $rails {
      set north [expr {[dict exists $counts "$rail north"] ? [dict get $counts "$rail north"] : 0}]
      set east  [expr {[dict exists $counts "$rail east"]  ? [dict get $counts "$rail east"]  : 0}]
      lappend summary "$rail $north+$east"
      if {$north != 3 || $east != 2} {
        lappend problems "$rail has $north north and $east east taps"
      }
      foreach side {south west inside} {
        if {[dict exists $counts "$rail $side"]} {
          lappend problems "$rail has [dict get $counts "$rail $side"] pins on the $side side"
        }
      }
    }
    set measured [join $summary ", "]
  }

  # Each east tap takes the strap of its rail nearest to its planned height,
  # and a rail's TopMetal2 straps repeat every 60 um, so a tap may stand up to
  # half that pitch from its plan.
  check "east tap positions" "within 30 um of plan" $top {
    need $top
    set row [partitions]
    set row_bottom [um [tcl::mathfunc::min {*}[lmap inst $row {[$inst getBBox] yMin}]]]
    set row_height [expr {[um [tcl::mathfunc::max {*}[lmap inst $row {[$inst getBBox] yMax}]]] - $row_bottom}]
    set south_middle [expr {([um [[$block getCoreArea] yMin]] + $row_bottom) / 2}]
    set planned [dict create \
      VDD_CH  [list [expr {$row_bottom + $row_height / 3}] [expr {$row_bottom + 2 * $row_height / 3}]] \
      VSS     [list [expr {$row_bottom + $row_height / 3 + 60}] [expr {$row_bottom + 2 * $row_height / 3 + 60}]] \
      VDD_AON [list $south_middle [expr {$row_bottom + $row_height / 2}]]]

    set summary {}
    dict for {rail positions} $planned {
      set centres {}
      foreach bterm [$block getBTerms] {
        if {![supply $bterm] || [[$bterm getNet] getName] ne $rail} continue
        foreach bpin [$bterm getBPins] {
          set box [$bpin getBBox]
          if {[$box xMax] == [$die xMax] && [$box yMax] != [$die yMax]} {
            lappend centres [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
          }
        }
      }
      set centres [lsort -real $centres]
      lappend summary "$rail [join [lmap centre $centres {format %.1f $centre}] /]"
      lappend notes [format "%s planned at y %s um" $rail [join [lmap position $positions {format %.1f $position}] " and "]]
      if {[llength $centres] != [llength $positions]} {
        lappend problems "$rail has [llength $centres] east taps, not [llength $positions]"
        continue
      }
      foreach centre $centres position $positions {
        if {abs($centre - $position) > 30.0} {
          lappend problems [format "%s east tap at y %.1f um is %.1f um from its plan at %.1f um" \
            $rail $centre [expr {abs($centre - $position)}] $position]
        }
      }
    }
    set measured [join $summary ", "]
  }

  # ---------------------------------------------------------------------------
  # Output clamps
  # ---------------------------------------------------------------------------
  # A load counts as a clamp when it is a gate of two or more inputs inside the
  # output or idle clamp of the same partition. A buffer there would be an
  # always-on cell driven from VDD_CH.
  check "clamp on partition outputs" "every output, clamp only" $top {
    need $top
    set outputs 0
    set open 0
    foreach inst [partitions] {
      set prefix [regsub {u_channel$} [plain [$inst getName]] {}]
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [[$iterm getMTerm] getIoType] ne "OUTPUT"} continue
        set pin "[plain [$inst getName]]/[[$iterm getMTerm] getName]"
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          incr open
          continue
        }
        incr outputs
        foreach bterm [$net getBTerms] {
          lappend problems "$pin drives the port [$bterm getName]"
        }
        foreach load [$net getITerms] {
          if {$load eq $iterm} continue
          set cell [$load getInst]
          set name [plain [$cell getName]]
          set inputs 0
          foreach mterm [[$cell getMaster] getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
              incr inputs
            }
          }
          set clamped [expr {[string first ${prefix}u_output_clamp/ $name] == 0
                             || [string first ${prefix}u_idle_clamp/ $name] == 0}]
          if {!$clamped || $inputs < 2} {
            lappend problems "$pin drives $name ([[$cell getMaster] getName])"
          }
        }
      }
    }
    set measured "$outputs outputs checked"
    lappend notes "$open partition outputs are left open"
    if {$outputs == 0} {
      lappend problems "no connected partition output found"
    }
  }

  # ---------------------------------------------------------------------------
  # South pin order
  # ---------------------------------------------------------------------------
  # Bit 0 of a bus is the westmost pin.
  proc bus {name width} {
    if {$width == 1} {
      return [list $name]
    }
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend bits "$name\[$bit\]"
    }
    return $bits
  }
  set channel_ports {rd_data 64 rd_valid 1 rd_ready 1 pg_data 64 pg_valid 1 pg_ready 1
    pg_last 1 pg_abort 1 cmd_data 40 cmd_valid 1 cmd_ready 1 sts_data 40 sts_valid 1
    sts_ready 1}
  set decoder_ports {dec_tx_data 64 dec_tx_valid 1 dec_tx_ready 1 dec_tx_last 1
    dec_tx_abort 1 dec_tx_tag 6 dec_rx_data 64 dec_rx_valid 1 dec_rx_ready 1
    dec_rx_last 1 dec_rx_tag 6 dec_rx_fail 1}
  set listed {}
  foreach group {ch0 ch1 dec ch2 ch3} {
    if {$group eq "dec"} {
      foreach {name width} $decoder_ports {
        lappend listed {*}[bus $name $width]
      }
    } else {
      foreach {name width} $channel_ports {
        lappend listed {*}[bus ${group}_$name $width]
      }
    }
  }

  # Signal pins on the south edge, west to east
  proc south_pins {} {
    set pins {}
    foreach bterm [$::block getBTerms] {
      if {[supply $bterm]} continue
      foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        if {[$box yMin] == [$::die yMin]} {
          lappend pins [list [$bterm getName] [expr {([$box xMin] + [$box xMax]) / 2}]]
        }
      }
    }
    return [lmap pin [lsort -integer -index 1 $pins] {lindex $pin 0}]
  }

  check "south pin groups, west to east" "ch0 ch1 dec ch2 ch3" $top {
    need $top
    set groups {}
    foreach name [south_pins] {
      set group [lindex [split $name _] 0]
      if {[lindex $groups end] ne $group} {
        lappend groups $group
      }
    }
    set measured [join $groups " "]
    if {$groups ne {ch0 ch1 dec ch2 ch3}} {
      lappend problems "groups run $measured from west to east"
    }
  }

  check "south pin order, pin by pin" "1020 pins as listed" $top {
    need $top
    set found [south_pins]
    set measured "[llength $found] pins"
    foreach name $listed {
      if {$name ni $found} {
        lappend problems "$name is not on the south edge"
      }
    }
    foreach name $found {
      if {$name ni $listed} {
        lappend problems "$name is on the south edge but not listed there"
      }
    }
    for {set index 0} {$index < [llength $listed]} {incr index} {
      set name  [lindex $listed $index]
      set place [lindex $found $index]
      if {$name ne $place} {
        append measured ", first departure at pin $index"
        lappend problems "pin $index is $place, listed as $name"
        break
      }
    }
    if {![llength $problems]} {
      append measured " in the listed order"
    }
  }

  # ---------------------------------------------------------------------------
  # Clock across the levels
  # ---------------------------------------------------------------------------
  # A boundary path may spend 0.30 ns of register skew at each end, so the
  # port flops of the two levels may lie at most 0.60 ns apart.
  set spef $::env(TOP_SPEF)
  set channel_clock $::env(CLOCK_FILE)
  check "clock skew across levels" "at most 0.60 ns" "$top, $spef, $channel_lib, $channel_clock" {
    need $top
    need $channel_lib
    need $channel_clock
    set partition [dict create]
    set file [open $channel_clock]
    foreach line [split [string trim [read $file]] "\n"] {
      lassign $line key value
      dict set partition $key $value
    }
    close $file
    foreach key {flops_min flops_mean flops_max port_flops_min port_flops_max} {
      if {![dict exists $partition $key] || ![string is double -strict [dict get $partition $key]]} {
        error "$channel_clock gives no $key"
      }
    }
    lappend notes [format "partition insertion: %.3f to %.3f ns, mean %.3f ns (%s)" \
      [dict get $partition flops_min] [dict get $partition flops_max] \
      [dict get $partition flops_mean] [dict get $partition database]]

    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    lappend notes "parasitics: [read_parasitics $spef]"
    set_propagated_clock [all_clocks]
    set flops [core_flops]
    set own [arrivals [dict values $flops]]
    lappend notes [format "top flops on clk_core: %.3f to %.3f ns, mean %.3f ns" \
      [dict get $own min] [dict get $own max] [dict get $own mean]]

    set skews {}
    foreach inst [partitions] {
      set cell [get_cells -of_objects [get_pins "[$inst getName]/clk_core"]]
      set inputs {}
      set outputs {}
      foreach pin [get_pins -of_objects $cell] {
        set port [get_property $pin lib_pin_name]
        foreach pattern $data_ports {
          if {[string match $pattern $port]} {
            lappend [expr {[get_property $pin direction] eq "input" ? "inputs" : "outputs"}] $pin
          }
        }
      }
      set latency [get_property [get_pins "[$inst getName]/clk_core"] arrival_max_rise]
      if {![string is double -strict $latency]} {
        error "no clock arrival at [$inst getName]/clk_core"
      }
      set boundary [arrivals [port_flops $outputs $inputs $flops]]
      set early [expr {$latency + [dict get $partition port_flops_min]}]
      set late  [expr {$latency + [dict get $partition port_flops_max]}]
      set skew [expr {max($late - [dict get $boundary min], [dict get $boundary max] - $early)}]
      lappend skews [format %.3f $skew]
      set name [plain [$inst getName]]
      lappend notes [format "%s: tree %.3f ns to clk_core, total %.3f ns to the mean flop" \
        $name $latency [expr {$latency + [dict get $partition flops_mean]}]]
      lappend notes [format "%s: %d top port flops at %.3f to %.3f ns (latest %s), skew %.3f ns" \
        $name [dict get $boundary count] [dict get $boundary min] [dict get $boundary max] \
        [dict get $boundary latest] $skew]
      if {$skew > 0.60} {
        lappend problems [format "%s: port flops %.3f ns apart" $name $skew]
      }
    }
    set measured "[join $skews {, }] ns"
  }
}

puts "RESULT [expr {$failed ? "FAIL" : "PASS"}] $level"
if {$failed} {
  exit 1
}
