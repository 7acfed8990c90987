# =============================================================================
# cre_channel.func.sdc
# Channel partition constraints, functional mode
# =============================================================================

# -----------------------------------------------------------------------------
# clk_core
# -----------------------------------------------------------------------------
set period 7.518

create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold  0.05 [get_clocks clk_core]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Test mode is off in operation. scan_en is left free, so that the shift paths
# are timed and repaired for hold together with the functional ones.
set_case_analysis 0 [get_ports test_mode]

# -----------------------------------------------------------------------------
# Derates, drive and load
# -----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# A timing view for the top leaves the clock port undriven, since the model
# would otherwise count the driver's delay into every arc.
if {[info exists ::cre_timing_view] && $::cre_timing_view} {
  set driven [all_inputs -no_clocks]
} else {
  set driven [all_inputs]
}
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $driven
set_load 0.015 [all_outputs]

# -----------------------------------------------------------------------------
# Port budgets against the mean clk_core arrival
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

proc set_port_budget {arrival max_delay names} {
  set inputs  [get_ports -filter "direction == input"  $names]
  set outputs [get_ports -filter "direction == output" $names]
  if {[llength $inputs]} {
    set_input_delay  {*}$arrival -max $max_delay $inputs
    set_input_delay  {*}$arrival -min 0.0        $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$arrival -max $max_delay $outputs
    set_output_delay {*}$arrival -min 0.0        $outputs
  }
}

set core_arrival [at_mean_arrival clk_core]
set budget       3.0
set read_input   4.4
set read_output  4.5
set scan_budget  [expr {0.25 * $period}]

# reset from the power sequencer
set_port_budget $core_arrival $budget rst_core_n

# read stream, which the top passes from its pins through the clamps unregistered
set_port_budget $core_arrival $read_input  {rd_data[*] rd_valid}
set_port_budget $core_arrival $read_output rd_ready

# descriptors
set_port_budget $core_arrival $budget {desc_valid desc_ready desc_tag[*] desc_src_page[*] desc_target[*]}

# verdict, request and grant
set_port_budget $core_arrival $budget {vd_valid vd_clean vd_tag[*]}
set_port_budget $core_arrival $budget {req_valid req_dest[*] req_tag[*] gnt_valid gnt_page[*]}

# outbound stream and status
set_port_budget $core_arrival $budget {ob_data[*] ob_valid ob_ready ob_last idle}

# memory test
set_port_budget $core_arrival $budget {bist_run bist_done[*] bist_pass[*]}

# scan and test
set_port_budget $core_arrival $scan_budget {scan_en test_mode scan_in[*] scan_out[*]}
