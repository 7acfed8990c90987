# =============================================================================
# post_cts.tcl
# Partition clock entry and clk_cfg balance after the tree
# =============================================================================

set ::clock_tree_built 1
read_sdc $::env(CRE_SDC)
estimate_parasitics -placement

proc arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc driver_of_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads_of {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

# Trunk repeaters that legalization moved across the partition row go first,
# so that the balance below starts from the tree's real delays.
source [file dirname [file normalize [info script]]]/clock_detour.tcl
remove_clock_detours
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Routed estimate of the tree
# -----------------------------------------------------------------------------
# Trunk wires between the bands detour through the channels and end passages,
# which the placement estimate draws straight across the partitions. On run 33
# their load doubled at global route, and registers behind them were clocked up
# to 1.5 ns later than balanced here. The tree is therefore balanced and
# repaired on a global route, which follows each change incrementally.
set_routing_layers -signal $::env(CRE_ROUTING_LAYERS)

# A connection changed in the database leaves the estimate in a state that
# stops the next buffer insertion on routed parasitics (EST-0104) until the
# placement estimate is made once, so each update makes it first.
set ::tree_route_open 0

proc route_open {} {
  if {!$::tree_route_open} {
    global_route -start_incremental
    set ::tree_route_open 1
  }
}

proc route_close {} {
  if {$::tree_route_open} {
    global_route -end_incremental -allow_congestion
    set ::tree_route_open 0
  }
}

proc route_tree {} {
  route_close
  global_route -congestion_iterations 30 -allow_congestion
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  route_open
}

proc tree_parasitics {} {
  route_close
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  route_open
}

# Repair routes its own changes, and an open incremental route beside it broke
# the router's edge usage (GRT-0228), so repair runs with the route closed.
# Hold repair works on the placement estimate, since on the routed one each
# hold buffer was routed again, and run 34 took 40 minutes for 840 buffers.
# Its new nets are unknown to the router, whose incremental update then
# crashed in legalization, so a new global route follows it.
proc repair_parasitics {} {
  route_close
  estimate_parasitics -placement
  estimate_parasitics -global_routing
}

proc repair_hold {args} {
  route_close
  estimate_parasitics -placement
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$args
}

route_tree

source [file dirname [file normalize [info script]]]/clock_balance.tcl

# -----------------------------------------------------------------------------
# Partition insertion delay
# -----------------------------------------------------------------------------
# The partition's registers see its clock pin's arrival plus the delay of its
# own tree, which its slow view gives as the pin's min_ and max_clock_tree_path.
# The minimum is now an SRAM clock pin, which the partition's tree takes off
# its delay chain, so the maximum, its latest register, is taken (0.07 ns above
# the registers' mean at the tree).
set view [lsearch -inline $::env(SLOW_LIB_FILES) *cre_channel_slow.lib]
set handle [open $view]
set text [read $handle]
close $handle
set pin [string first {pin("clk_core")} $text]
set bounds {}
foreach kind {min_clock_tree_path max_clock_tree_path} {
  set start [string first $kind $text $pin]
  if {$pin < 0 || $start < 0 || ![regexp -start $start {values\("([0-9.]+)"\)} $text -> value]} {
    utl::error FLW 1010 "No $kind for clk_core in $view."
  }
  lappend bounds $value
}
set latency [lindex $bounds 1]

set top_mean [mean_clock_arrival clk_core slow]
utl::info FLW 1011 [format "Partition tree %.3f ns, mean clk_core arrival at the top's registers %.3f ns." \
  $latency $top_mean]

# -----------------------------------------------------------------------------
# Clock gate of each partition
# -----------------------------------------------------------------------------
# The partition's registers should be clocked with the top's, so the clock gate
# in front of each partition moves up the tree to the latest net that is still
# early enough by the partition's own delay. A net keeps at most eight loads,
# the fanout limit of the kit.
set block [ord::get_db_block]
set moved [dict create]
set gate_moves {}
set ::partition_branches 0

# Only nets above the root buffer are taken, since the chain that delays the
# top's registers goes in front of that buffer, and a gate below it is delayed
# with them (partitions 1 and 2 in run 16, 0.67 ns after the other two, and
# partitions 0 and 2 by 0.98 ns on the routed estimate of run 34).
set root [$block findInst clkbuf_0_clk_core]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cre_channel"} continue
  set clock_pin [$inst findITerm clk_core]
  set gate [[driver_of [$clock_pin getNet]] getInst]
  set gate_clk [$gate findITerm CLK]
  set pin_name "[$inst getName]/clk_core"

  set entry [expr {[arrival $pin_name] - [arrival "[$gate getName]/CLK"]}]
  set target [expr {$top_mean - $latency - $entry}]

  set candidates {}
  set above [expr {$root eq "NULL"}]
  set net [$gate_clk getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {[llength [$net getBTerms]]} {
      lappend candidates [list $net 0.0 1]
      break
    }
    if {$driver eq "NULL"} break
    set source [$driver getInst]
    lappend candidates [list $net [arrival "[$source getName]/[[$driver getMTerm] getName]"] $above]
    if {$source eq $root} {
      set above 1
    }
    set input [$source findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }

  set chosen [lindex $candidates end 0]
  foreach candidate $candidates {
    lassign $candidate net time above
    if {!$above} continue
    if {$time <= $target && ($net eq [$gate_clk getNet] || [loads_of $net] < 8)} {
      set chosen $net
      break
    }
  }

  set before [arrival $pin_name]
  if {$chosen ne [$gate_clk getNet]} {
    lappend gate_moves [list $gate_clk $chosen]
    dict lappend moved $chosen $gate_clk
  }
  utl::info FLW 1012 [format "%s: clock gate on %s, target %.3f ns, pin arrival was %.3f ns." \
    [$inst getName] [$chosen getName] $target $before]
}

# The gates move with the route closed, and a new one is made once their
# branches are buffered.
route_close
estimate_parasitics -placement
foreach move $gate_moves {
  lassign $move pin net
  $pin disconnect
  $pin connect $net
}
estimate_parasitics -placement

# Each net that took gates drives them through one buffer of their own, so
# that the long wires to the partitions, buffered again below, load a branch
# and not the trunk of the tree.
dict for {net pins} $moved {
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    set box [[lindex [$net getBTerms] 0] getBBox]
  } else {
    set box [[$driver getInst] getBBox]
  }
  set name partition_clock_[incr ::partition_branches]
  insert_buffer -buffer_cell sg13g2_buf_16 -buffer_name $name -net_name $name \
    -load_pins [lmap iterm $pins {get_pins "[[$iterm getInst] getName]/CLK"}] \
    -location [list [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMin]]]
}

# The gate's slgcp_1 drove the partition's clock pin with a 0.78 ns slew and
# took 0.75 ns doing so, which every top register then had to match. A buf_16
# at the pin drives it instead.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cre_channel"} continue
  set pin_box [[$inst findITerm clk_core] getBBox]
  set name partition_clock_[incr ::partition_branches]
  insert_buffer -buffer_cell sg13g2_buf_16 -buffer_name $name -net_name $name \
    -load_pins [get_pins "[$inst getName]/clk_core"] \
    -location [list [ord::dbu_to_microns [$pin_box xMin]] [ord::dbu_to_microns [expr {[$pin_box yMax] + 2000}]]]
}

estimate_parasitics -placement
repair_clock_nets
detailed_placement
route_tree

# The gates' nets come in steps, so the four clock pins ended up to 0.88 ns
# apart. The earlier ones get delay stages in front of their gate until each
# is within the tolerance of the latest.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cre_channel"} {
    lappend partitions $inst
  }
}
set stage_cells {{0.45 sg13g2_dlygate4sd3_1} {0.15 sg13g2_dlygate4sd1_1} {0.0 sg13g2_buf_2}}
for {set pass 1} {$pass <= 8} {incr pass} {
  set latest [tcl::mathfunc::max {*}[lmap inst $partitions {arrival "[$inst getName]/clk_core"}]]
  set added 0
  foreach inst $partitions {
    set deficit [expr {$latest - [arrival "[$inst getName]/clk_core"]}]
    if {$deficit <= 0.05} continue
    foreach choice $stage_cells {
      lassign $choice above cell
      if {$deficit > $above} break
    }
    set gate [[driver_of [[$inst findITerm clk_core] getNet]] getInst]
    while {![string match *lgcp* [[$gate getMaster] getName]]} {
      set gate [[driver_of [[$gate findITerm A] getNet]] getInst]
    }
    set box [$gate getBBox]
    set name partition_clock_delay_[incr ::partition_branches]
    insert_buffer -buffer_cell $cell -buffer_name $name -net_name $name \
      -load_pins [get_pins "[$gate getName]/CLK"] \
      -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    incr added
  }
  if {!$added} break
  detailed_placement
  tree_parasitics
  utl::info FLW 1017 "Partition pass $pass: $added delay stages in front of partition clock gates."
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cre_channel"} {
    utl::info FLW 1013 [format "%s: clock pin at %.3f ns, its registers at about %.3f ns." \
      [$inst getName] [arrival "[$inst getName]/clk_core"] [expr {[arrival "[$inst getName]/clk_core"] + $latency}]]
  }
}

# -----------------------------------------------------------------------------
# Top registers against the partitions' registers
# -----------------------------------------------------------------------------
# Even with its gate on the root net, a partition's registers see about 1 ns
# more than the top's balance target, since its pin lies a band's width from
# the root and its own tree adds its latency. The skew across the levels is
# limited, so the top's registers are balanced again to the partitions' mean.
set partition_arrivals {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cre_channel"} {
    lappend partition_arrivals [expr {[arrival "[$inst getName]/clk_core"] + $latency}]
  }
}
set partition_mean [expr {[tcl::mathop::+ {*}$partition_arrivals] / double([llength $partition_arrivals])}]

# Most of the difference is common to every top register, so it is taken up by
# a chain of buffers in front of the top tree's root buffer, which the
# partitions' gates no longer pass through. Only what remains goes to delay
# stages at the leaves, which otherwise numbered 3,400.
foreach clock {clk_core clk_cfg} {
  set root [$block findInst clkbuf_0_$clock]
  if {$root eq "NULL"} {
    utl::error FLW 1018 "No root buffer clkbuf_0_$clock in the $clock tree."
  }
  set root_mean [mean_clock_arrival $clock slow]
  set root_stages 0
  set step 0.0
  while {$partition_mean - [mean_clock_arrival $clock slow] > $tolerance + $step / 2 && $root_stages < 24} {
    set before [mean_clock_arrival $clock slow]
    set box [$root getBBox]
    set name ${clock}_root_delay_[incr root_stages]
    insert_buffer -buffer_cell sg13g2_buf_4 -buffer_name $name -net_name $name \
      -load_pins [get_pins "[$root getName]/A"] \
      -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    tree_parasitics
    set step [expr {[mean_clock_arrival $clock slow] - $before}]
  }
  utl::info FLW 1019 [format "%s root delayed by %d buffers, its registers from %.3f to %.3f ns." \
    $clock $root_stages $root_mean [mean_clock_arrival $clock slow]]
}
detailed_placement
tree_parasitics
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cre_channel"} {
    utl::info FLW 1013 [format "%s: clock pin now at %.3f ns." [$inst getName] [arrival "[$inst getName]/clk_core"]]
  }
}
utl::info FLW 1016 [format "Partition registers at about %.3f ns on average, top balance target %.3f ns." \
  $partition_mean $::clock_balance_target]
if {$partition_mean > $::clock_balance_target + $tolerance} {
  set ::clock_balance_floor $partition_mean
  source [file dirname [file normalize [info script]]]/clock_balance.tcl
}

# -----------------------------------------------------------------------------
# clk_cfg against clk_core
# -----------------------------------------------------------------------------
# Paths between the two clocks are timed as synchronous, so both trees must end
# at the same mean latency. The clk_cfg tree has a quarter of the registers and
# comes out earlier, so a chain of buffers at its root makes up the difference.
proc delay_root {port count} {
  set block [ord::get_db_block]
  for {set index 0} {$index < $count} {incr index} {
    set net [[$block findBTerm $port] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set box [[$iterm getInst] getBBox]
      }
    }
    set name ${port}_delay_[incr ::root_delays]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -buffer_name $name -net_name $name \
      -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  }
  tree_parasitics
}

set ::root_delays 0
set core_mean [mean_clock_arrival clk_core slow]
set cfg_mean  [mean_clock_arrival clk_cfg slow]
utl::info FLW 1014 [format "Mean register latency: clk_core %.3f ns, clk_cfg %.3f ns." $core_mean $cfg_mean]
if {$core_mean - $cfg_mean > 0.1} {
  delay_root clk_cfg 1
  set step [expr {max(0.02, [mean_clock_arrival clk_cfg slow] - $cfg_mean)}]
  delay_root clk_cfg [expr {max(0, int(round(($core_mean - $cfg_mean) / $step)) - 1)}]
  set cfg_mean [mean_clock_arrival clk_cfg slow]
  utl::info FLW 1015 [format "clk_cfg root delayed by %d buffers of %.3f ns, now %.3f ns." \
    $::root_delays $step $cfg_mean]
}

# Weak gates on long wires are buffered to the flow's transition limit
# (TOP_MAX_TRANSITION in config.mk) before timing repair.
set_max_transition $::env(TOP_MAX_TRANSITION) [current_design]
set sram_outputs {}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend sram_outputs [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
}
set_max_capacitance 0.048 $sram_outputs
repair_parasitics
repair_design -slew_margin 0 -cap_margin $::env(CAP_MARGIN) -match_cell_footprint
route_open
detailed_placement

source [file dirname [file normalize [info script]]]/../common/clock_fanout.tcl
split_clock_fanout 8 sg13g2_buf_16
detailed_placement

# Port budgets count from the mean clock arrival, which is final only now
set ::clock_tree_built 1
read_sdc $::env(CRE_SDC)
repair_parasitics
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_pin_swap -match_cell_footprint
repair_hold -skip_pin_swap -match_cell_footprint
detailed_placement
route_tree
check_placement -verbose
global_connect
tree_parasitics
report_worst_slack -max
report_worst_slack -min

# Rebuffer chains
# Setup repair after the tree strings rebuffer cells in a row on paths that
# it then fails: 25 on an issue unit's descriptor tag in run 12, about 11 ns
# of buf_1 on the completion log's outcome acknowledge in run 14 (-6.55 ns).
# The chains go, setup is repaired again without new buffers, and hold after
# it.
source [file dirname [file normalize [info script]]]/rebuffer_chains.tcl
repair_parasitics
if {[remove_rebuffer_chains 0]} {
  repair_parasitics
  repair_timing -setup -repair_tns 100 -skip_pin_swap -match_cell_footprint \
    -sequence "unbuffer,sizeup,clone"
  repair_hold -skip_pin_swap -match_cell_footprint
  detailed_placement
  route_tree
  tree_parasitics
  report_worst_slack -max
  report_worst_slack -min
}

# -----------------------------------------------------------------------------
# Shift mode hold
# -----------------------------------------------------------------------------
# The functional mode holds scan_en low, so the shift paths get their hold
# repair here with scan_en and test_mode high as the tester holds them. Hold
# does not depend on the period, so the functional constraints serve otherwise.
set_case_analysis 1 [get_ports {scan_en test_mode}]
repair_hold
detailed_placement
route_tree
set_case_analysis 0 [get_ports {scan_en test_mode}]
tree_parasitics
report_worst_slack -max
report_worst_slack -min
route_close
