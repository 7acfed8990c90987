# =============================================================================
# cre_channel.shift.sdc
# Channel partition constraints, scan shift mode
# =============================================================================

# -----------------------------------------------------------------------------
# clk_core
# -----------------------------------------------------------------------------
set period 40.0

create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -hold  0.05 [get_clocks clk_core]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# The tester holds test_mode and scan_en high for the whole shift.
set_case_analysis 1 [get_ports test_mode]
# Only the chains are timed while shifting, so scan_en is held high.
set_case_analysis 1 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Derates, drive and load
# -----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# -----------------------------------------------------------------------------
# Port budgets against the mean clk_core arrival
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

set core_arrival [at_mean_arrival clk_core]
set budget       [expr {0.25 * $period}]
set ports        [all_inputs -no_clocks]

set_input_delay  {*}$core_arrival -max $budget $ports
set_input_delay  {*}$core_arrival -min 0.0     $ports
set_output_delay {*}$core_arrival -max $budget [all_outputs]
set_output_delay {*}$core_arrival -min 0.0     [all_outputs]
