# =============================================================================
# useful_skew.tcl
# Later clocks for registers that miss setup
# =============================================================================

# Some paths cross the partition row between logic in both bands, and on the
# global route they miss setup by more than repair can recover (run 33:
# -1.68 ns into the page allocator's range_end, -2.45 ns into the bitmap
# walk's read_row). Such a register gets delay cells of its own in front of
# its clock pin, by as much as its miss, but never more than the setup slack
# of the paths that it launches allows. Registers on port paths keep their
# clock, since the port budgets count from the mean arrival.
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -placement
estimate_parasitics -global_routing
detailed_placement

set block [ord::get_db_block]
set skew_cells {{0.55 sg13g2_dlygate4sd3_1} {0.27 sg13g2_dlygate4sd1_1} {0.1 sg13g2_buf_2}}
set skew_margin 0.15
set skew_limit 2.0

proc pin_slack {pin} {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack]} {
    return 1e9
  }
  return $slack
}

# Path objects last only until the next search, so the misses are read first
set misses {}
foreach path [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 1 -slack_max 0.0] {
  if {[get_property [get_property $path startpoint] is_port]} continue
  lappend misses [list [get_cells -of_objects [get_property $path endpoint]] [get_property $path slack]]
}

set shifts {}
foreach miss $misses {
  lassign $miss cell slack
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL" || [$inst findITerm Q] eq "NULL"} continue

  set q_pin [get_pins -of_objects $cell -filter "lib_pin_name == Q"]
  set room [expr {[pin_slack $q_pin] - $skew_margin}]
  set launched [find_timing_paths -path_delay max -through $q_pin -group_path_count 1]
  if {[llength $launched] && [get_property [get_property [lindex $launched 0] endpoint] is_port]} continue

  set shift [expr {min(-$slack + $skew_margin, $room, $skew_limit)}]
  if {$shift < 0.1} continue
  lappend shifts [list $cell $shift]
}

set stages 0
foreach entry $shifts {
  lassign $entry cell shift
  set box [[sta::sta_to_db_inst $cell] getBBox]
  set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  while {$shift >= 0.1} {
    foreach choice $skew_cells {
      lassign $choice delay master
      if {$shift >= $delay} break
    }
    insert_buffer -buffer_cell $master -buffer_name useful_skew -net_name useful_skew \
      -load_pins [get_pins -of_objects $cell -filter "lib_pin_name == CLK"] -location $location
    set shift [expr {$shift - $delay}]
    incr stages
  }
}
detailed_placement
utl::info FLW 1070 [format "Useful skew: %d registers, %d delay stages." [llength $shifts] $stages]
