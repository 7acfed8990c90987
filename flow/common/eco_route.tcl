# =============================================================================
# eco_route.tcl
# Electrical repair on extracted parasitics after routing
# =============================================================================

# Repair before routing works on estimated wires, and a few routed nets come
# out over Liberty's limits (an SRAM output pin's capacitance, for one). This
# round extracts the routed wires, repairs slew and capacitance against them,
# sizes the cells of the paths that miss setup, and reroutes only the nets
# that it touched. Timing is repaired by sizing alone: on a run where this
# round split a scan-enable fanout net, the rerouted tree lost 0.7 ns that the
# session's own timing did not show.

# -----------------------------------------------------------------------------
# Extracted parasitics
# -----------------------------------------------------------------------------
# Sign-off reads the nominal rules with the capacitance scaled by 1.12 at the
# slow corner. The repair reads the same, since the flow's unscaled wires
# passed +0.20 ns where sign-off read -0.069 ns (an SRAM enable behind
# sg13g2_buf_1 fan-out buffers).
set eco_spef $::env(RESULTS_DIR)/5_2_route_eco.spef
set slow_spef $::env(RESULTS_DIR)/5_2_route_eco_slow.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco_spef

set in  [open $eco_spef r]
set out [open $slow_spef w]
set units 0
while {[gets $in line] >= 0} {
  if {[string match "\*C_UNIT *" $line]} {
    set line "*C_UNIT 1.12 PF"
    incr units
  }
  puts $out $line
}
close $in
close $out
if {$units != 1} {
  utl::error FLW 961 "The extraction $eco_spef holds $units capacitance unit lines, not one."
}
read_spef $slow_spef

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental
repair_design -slew_margin $::env(ECO_MARGIN) -cap_margin $::env(ECO_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering \
  -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
detailed_placement

# Nets on new, moved or resized cells lose their wires and are routed again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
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
utl::info FLW 960 "ECO rerouting [dict size $touched] nets."
global_route -end_incremental

# -----------------------------------------------------------------------------
# Routing of the touched nets
# -----------------------------------------------------------------------------
if {[dict size $touched] > 0} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
  set rounds 0
  while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt \
      -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
    incr rounds
  }
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
}
global_connect
