# =============================================================================
# route_eco.tcl
# Timing and electrical repair in the detailed routing session
# =============================================================================

# Routed nets are repaired here, in the session that routed them, because
# the detailed router routes only changed nets when it runs again in its own
# session. Started on the routed database in a new session, it routed every
# net again over its wires (1.19 million violations in the first iteration),
# and the global router's incremental mode had not ended after an hour.
set ::block [ord::get_db_block]

# Without repair rounds the stage adds only the VSS straps. The extraction
# below drops the detailed router's patches from the wires, so that the
# written database then breaks the minimum area rule wherever a patch stood
# (14,264 Metal2 markers in sign-off's routing check of run 23). A repair
# round must keep the patches before it is used again.
if {$::env(ECO_ROUNDS) == 0} {
  source [file dirname [file normalize [info script]]]/vss_straps.tcl
  return
}

# The routed database is kept as routing left it, for comparison.
write_db $::env(RESULTS_DIR)/5_2_route_before_eco.odb

# -----------------------------------------------------------------------------
# Extracted parasitics
# -----------------------------------------------------------------------------
# Sign-off takes its slow and fast parasitics from the nominal extraction
# rules with the capacitance scaled by 1.12 and 0.88. The repair reads the
# same scaling, so that it sees the sign-off figures and not those of the
# flow's unscaled extraction (0.39 ns apart on run 21's worst path).
proc read_extraction {stem} {
  set nominal $::env(RESULTS_DIR)/$stem.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $nominal
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set scaled $::env(RESULTS_DIR)/${stem}_$corner.spef
    set in  [open $nominal r]
    set out [open $scaled w]
    while {[gets $in line] >= 0} {
      if {[string match "\*C_UNIT *" $line]} {
        set line "*C_UNIT $scale PF"
      }
      puts $out $line
    }
    close $in
    close $out
    read_spef -corner $corner $scaled
  }
}

proc report_state {label} {
  utl::info FLW 1090 [format "%s: setup %.3f ns (%d endpoints), hold %.3f ns, %d slew, %d capacitance misses." \
    $label [expr {[sta::worst_slack_cmd max] * 1e9}] [sta::endpoint_violation_count max] \
    [expr {[sta::worst_slack_cmd min] * 1e9}] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

define_process_corner -ext_model_index 0 X
read_extraction 5_2_route_eco_in
report_state "Routed"
report_checks -path_delay max -group_path_count 5 -fields {cap slew fanout} -digits 3 \
  > $::env(REPORTS_DIR)/eco_setup_before.rpt

# -----------------------------------------------------------------------------
# Legalisation and routing of a repair
# -----------------------------------------------------------------------------
proc eco_snapshot {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $cells
}

proc eco_unchanged {before inst} {
  set name [$inst getName]
  return [expr {[dict exists $before $name]
    && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]}]
}

# The global router marks guides that cross an overflowing global cell as
# congested, and the detailed router refuses a database that holds one
# (DRT-0352). Congestion is allowed for the repair's few nets, so their
# guides are written again without the mark, and the number is logged.
proc eco_release_guides {} {
  set count 0
  foreach net [$::block getNets] {
    set marked {}
    foreach guide [$net getGuides] {
      if {[$guide isCongested]} {
        lappend marked $guide
      }
    }
    foreach guide $marked {
      set copy [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] 0]
      $copy setIsJumper [$guide isJumper]
      $copy setIsConnectedToTerm [$guide isConnectedToTerm]
      odb::dbGuide_destroy $guide
      incr count
    }
  }
  utl::info FLW 1092 "$count congested route guides released."
}

proc eco_route {before} {
  # Only new and resized cells move in the legalisation. Every other cell
  # is locked for it and placed again after.
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [eco_unchanged $before $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Nets on new, moved or resized cells lose their wires and are routed again.
  set touched [dict create]
  foreach inst [$::block getInsts] {
    if {[eco_unchanged $before $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 1091 "ECO rerouting [dict size $touched] nets."

  # The global router routes only the nets without wires and takes the
  # others' wires as used tracks, so the flow's capacity adjustments are not
  # applied again. With them it left 7 overflows in run 22; without them 2
  # remain on run 22's database, so congestion is still allowed here.
  set_global_routing_layer_adjustment Metal2-Metal5 0.0
  global_route -congestion_iterations 100 -allow_congestion -verbose
  eco_release_guides

  detailed_route {*}$::all_args
  # Antenna repair reroutes its nets globally with the mark set again
  # (run 22 stopped here), so the guides are released before each route.
  set rounds 0
  while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    eco_release_guides
    detailed_route {*}$::all_args
    incr rounds
  }
}

proc eco_clean {} {
  return [expr {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0
    && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0}]
}

# -----------------------------------------------------------------------------
# Round 1: repair on the routed extraction
# -----------------------------------------------------------------------------
if {$::env(ECO_ROUNDS) >= 1} {
  set before [eco_snapshot]
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_pin_swap
  report_state "Repaired"

  # Shift-mode hold at the synchronizers' first stages
  # In shift mode vdd_ch_pgood and rst_cfg_n carry the other ports' budgets,
  # with hold checked from an arrival at the mean clock latency, and missed
  # by 0.200 and 0.011 ns at fast (top_signoff_2). The functional mode leaves
  # them to their synchronizers, so no repair sees these paths. Delay cells
  # in front of the first stage add the hold time, and their setup slack is
  # most of a clock period in both modes.
  set count 0
  foreach {pin cells} {
    u_pwrseq/u_pgood_sync/stage1$_DFF_PN0_/D 2
    u_cfg_reset_sync/stage1$_DFF_P_/D        1
  } {
    for {set i 0} {$i < $cells} {incr i} {
      set name "shift_hold_[incr count]"
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $pin] \
        -buffer_name $name -net_name ${name}_net
    }
  }
  eco_route $before
  read_extraction 5_2_route_eco_1
  report_state "After ECO round 1"
}

# -----------------------------------------------------------------------------
# Further rounds on the extraction of the repaired routing
# -----------------------------------------------------------------------------
# Round 1 judges its new nets by estimates (EST-0027). Where its routed
# result still misses, the next round repairs on the new extraction.
for {set round 2} {$round <= $::env(ECO_ROUNDS) && ![eco_clean]} {incr round} {
  set before [eco_snapshot]
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_pin_swap
  report_state "Repaired in round $round"
  eco_route $before
  read_extraction 5_2_route_eco_$round
  report_state "After ECO round $round"
}

# VSS straps above the routing
source [file dirname [file normalize [info script]]]/vss_straps.tcl

# -----------------------------------------------------------------------------
# Result
# -----------------------------------------------------------------------------
read_extraction 5_2_route_eco_out
report_state "After ECO"
report_checks -path_delay max -group_path_count 5 -fields {cap slew fanout} -digits 3 \
  > $::env(REPORTS_DIR)/eco_setup_after.rpt
report_checks -path_delay min -group_path_count 5 -fields {cap slew fanout} -digits 3 \
  > $::env(REPORTS_DIR)/eco_hold_after.rpt
