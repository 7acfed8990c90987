# =============================================================================
# check_place.tcl
# CI gate on a placed database: constraints, macros, supplies
# =============================================================================

read_db $::env(ODB)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set block [ord::get_db_block]

set failed 0
set report [open $::env(REPORT) w]
proc verdict {item problems} {
  global report failed
  if {[llength $problems]} {
    incr failed
    puts $report "FAIL $item"
    foreach problem [lrange $problems 0 49] {
      puts $report "     $problem"
    }
    if {[llength $problems] > 50} {
      puts $report "     ... [expr {[llength $problems] - 50}] more"
    }
  } else {
    puts $report "PASS $item"
  }
  flush $report
}

# -----------------------------------------------------------------------------
# Constraints in every mode
# -----------------------------------------------------------------------------
# Each object query is repeated pattern by pattern, without its filter, so
# that one name that matches nothing is seen even where its neighbours match.
set ::unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
  rename ::$command ::sdc_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set options {}
    set patterns {}
    for {set i 0} {$i < [llength $args]} {incr i} {
      set arg [lindex $args $i]
      if {$arg eq "-filter"} {
        incr i
      } elseif {$arg eq "-of_objects"} {
        lappend options $arg [lindex $args [incr i]]
      } elseif {[string match -* $arg]} {
        lappend options $arg
      } else {
        lappend patterns {*}$arg
      }
    }
    if {"-quiet" ni $options} {
      foreach pattern $patterns {
        if {![llength [::sdc_COMMAND -quiet {*}$options $pattern]]} {
          lappend ::unmatched "COMMAND $pattern in [file tail [info script]]"
        }
      }
    }
    return [::sdc_COMMAND {*}$args]
  }]
}

foreach sdc $::env(SDC_FILES) {
  set mode [file rootname [file tail $sdc]]
  set ::unmatched {}
  if {[catch {read_sdc $sdc} message]} {
    verdict "$mode: SDC reads" [list $message]
    continue
  }
  verdict "$mode: every name in the SDC matches" $::unmatched

  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay \
    -loops -generated_clocks -multiple_clock
  set text [string trim [sta::redirect_string_end]]
  verdict "$mode: every endpoint constrained (check_setup)" \
    [expr {$text eq "" ? {} : [split $text "\n"]}]
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set problems {}
if {![llength $macros]} {
  lappend problems "no macro in the design"
}
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend problems "$name is off the manufacturing grid at ($x, $y)"
  }
  set symmetry [list [[$inst getMaster] getSymmetryX] [[$inst getMaster] getSymmetryY] [[$inst getMaster] getSymmetryR90]]
  set orient [$inst getOrient]
  if {[string match *90 $orient] && ![lindex $symmetry 2]} {
    lappend problems "$name is turned $orient without R90 symmetry"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set o [$other getBBox]
    if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] &&
        [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
      lappend problems "$name overlaps [$other getName]"
    }
  }
}
if {[catch {check_placement -verbose} message]} {
  lappend problems "check_placement: $message"
}
verdict "macros placed legally, cells legal around them" $problems

# -----------------------------------------------------------------------------
# Supplies
# -----------------------------------------------------------------------------
set problems {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
    } elseif {[$net getSigType] ne [$iterm getSigType]} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[catch {check_power_grid -net [$net getName]} message]} {
    lappend problems "check_power_grid [$net getName]: $message"
  }
}
verdict "every supply pin on the grid" $problems

puts $report "RESULT [expr {$failed ? "FAIL" : "PASS"}]"
close $report
puts [exec cat $::env(REPORT)]
if {$failed} {
  exit 1
}
