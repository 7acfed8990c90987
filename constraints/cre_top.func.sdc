# =============================================================================
# cre_top.func.sdc
# Top-level constraints, functional mode
# =============================================================================

# -----------------------------------------------------------------------------
# clk_core and clk_cfg
# -----------------------------------------------------------------------------
set core_period 7.518
set cfg_period  [expr {2 * $core_period}]

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_cfg  -period $cfg_period -waveform [list 0 $core_period] [get_ports clk_cfg]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# clk_cfg rises within 100 ps of every second clk_core edge at the pins, so the
# paths between the two clocks carry that skew on top of the uncertainty.
set_clock_uncertainty -setup 0.35 -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_clock_uncertainty -setup 0.35 -from [get_clocks clk_cfg]  -to [get_clocks clk_core]
set_clock_uncertainty -hold  0.15 -from [get_clocks clk_core] -to [get_clocks clk_cfg]
set_clock_uncertainty -hold  0.15 -from [get_clocks clk_cfg]  -to [get_clocks clk_core]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Test mode and scan enable are low in operation. The shift paths are timed in
# the shift mode, and the flow repairs their hold in that mode after the tree.
# Timed here at the functional clock, scan_en would have to reach all four
# partitions within about 1 ns of wire, since each partition's own budget
# already takes the rest of the cycle.
set_case_analysis 0 [get_ports {test_mode scan_en}]

# -----------------------------------------------------------------------------
# Derates, drive and load
# -----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# -----------------------------------------------------------------------------
# Port budgets against the mean clock arrival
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
set cfg_arrival  [at_mean_arrival clk_cfg]

# channel read, program, command and status ports
set_port_budget $core_arrival 2.7 {ch*}

# decoder link
set_port_budget $core_arrival 4.1 {dec_*}

# AXI4-Lite and interrupt
set_port_budget $cfg_arrival 6.8 {s_axi_* irq}

# scan and test; chains 0 to 18 shift on clk_core, chain 19 on clk_cfg
set core_scan {scan_en test_mode}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_port_budget $core_arrival [expr {0.25 * $core_period}] $core_scan
set_port_budget $cfg_arrival  [expr {0.25 * $cfg_period}]  {scan_in[19] scan_out[19]}

# -----------------------------------------------------------------------------
# Asynchronous ports
# -----------------------------------------------------------------------------
# The resets are asserted asynchronously and released through a synchronizer in
# each domain. The bound keeps their wires short, and hold is not checked.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]

# vdd_ch_pgood comes from the board at any time and enters a synchronizer.
set_max_delay $core_period -ignore_clock_latency -from [get_ports vdd_ch_pgood]
set_false_path -hold -from [get_ports vdd_ch_pgood]

# The board reads vdd_ch_req asynchronously, so only its delay is bounded.
set_max_delay $core_period -ignore_clock_latency -to [get_ports vdd_ch_req]
set_false_path -hold -to [get_ports vdd_ch_req]
