# =============================================================================
# grt_repair.tcl
# Second repair round on the final global route
# =============================================================================

# The stage's own repair ends before its hold buffers, antenna diodes and
# incremental routes, which lengthened some nets again: run 16 read -0.056 ns
# after its setup repair and -3.720 ns in the final report, on nets left with
# 2.4 to 3.0 ns of slew. Repair therefore runs once more on the route as it
# stands, with the shift mode's hold, and each round is routed again.
#
# After the diodes' connections the routed estimate stops the next buffer
# insertion (EST-0104) until the placement estimate is made once, so each
# update makes it first.
proc reroute {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -placement
  estimate_parasitics -global_routing
}

# Diodes for nets near the antenna limit
repair_antennas -ratio_margin $::env(GRT_ANTENNA_MARGIN) -iterations 5
check_placement
reroute

report_worst_slack -max
repair_design -slew_margin $::env(GRT_SLEW_MARGIN) -cap_margin $::env(GRT_SLEW_MARGIN)
reroute

repair_timing -setup -repair_tns 100 -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_pin_swap
reroute

# Shift mode hold, as after the tree
set_case_analysis 1 [get_ports {scan_en test_mode}]
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_pin_swap
set_case_analysis 0 [get_ports {scan_en test_mode}]
reroute

source [file dirname [file normalize [info script]]]/grt_report.tcl
