# =============================================================================
# eco_procs.tcl
# Procedures of the repair after routing (route_eco.tcl)
# =============================================================================

# -----------------------------------------------------------------------------
# Extracted parasitics
# -----------------------------------------------------------------------------
# Extraction in the routing session dropped the detailed router's patches
# from the wires (14,264 Metal2 minimum-area markers in sign-off's routing
# check of run 23). The database is therefore written to a copy, extracted
# there by eco_extract.tcl in a session of its own, and the routing session
# only reads the SPEF back. Sign-off takes its slow and fast parasitics from
# the nominal extraction rules with the capacitance scaled by 1.12 and 0.88;
# eco_extract.tcl writes the same scaling, so that the repair sees the
# sign-off figures and not those of the flow's unscaled extraction (0.39 ns
# apart on run 21's worst path).
#
# A net that shares its name with an instance reads wrongly from the SPEF:
# its internal nodes (NAME:N) read as pins of the instance, the reader drops
# them (STA-1652), and the repair times the net with part of its capacitance.
# In run 27 that hid 3,089 nets from the repair: the tree buffer
# u_scheduler/u_table/data_tree33341 read 0.063 pF of its 0.235 pF, and the
# path into u_scheduler/g_issue[0].u_issue/page_index[6] read +0.264 ns on
# the round's own extraction and -0.177 ns at sign-off. Such nets are renamed
# at the start of the routing session (PRE_DETAIL_ROUTE_TCL, net_names.tcl).
# Run 28 renamed them here instead, after the first detailed route, and the
# first repair round's detailed route then left one pin of nine nets
# unconnected and stopped with signal 11, which a router that keeps its own
# copy of the design between calls would do with nets renamed under it (not
# traced in its source). The repair names its own nets apart from its cells,
# and a collision that remains is reported here, not renamed.
proc eco_name_collisions {} {
  set count 0
  foreach net [$::block getNets] {
    if {[$::block findInst [$net getName]] ne "NULL"} {
      incr count
    }
  }
  if {$count} {
    utl::warn FLW 1114 "$count nets share their names with instances; their parasitics read in part."
  }
}

proc eco_read_extraction {stem} {
  eco_name_collisions
  set odb $::env(RESULTS_DIR)/$stem.odb
  write_db $odb
  set openroad [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
  set script [file join $::eco_dir eco_extract.tcl]
  set ::env(ECO_ODB)  $odb
  set ::env(ECO_SPEF) $::env(RESULTS_DIR)/$stem
  # A failed extraction is reported and returns 0: the stage then keeps the
  # routing that it has, and sign-off judges it.
  if {[catch {exec $openroad -no_splash -exit -threads $::env(NUM_CORES) $script \
               > $::env(LOG_DIR)/5_2_route_$stem.log 2>@1} err]} {
    utl::warn FLW 1093 "Extraction of $stem failed: $err (see $::env(LOG_DIR)/5_2_route_$stem.log)"
    return 0
  }
  file delete $odb
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/${stem}_$corner.spef
  }
  return 1
}

proc eco_report_state {label} {
  utl::info FLW 1090 [format "%s: setup %.3f ns (%d endpoints), hold %.3f ns, %d slew, %d capacitance misses." \
    $label [expr {[sta::worst_slack_cmd max] * 1e9}] [sta::endpoint_violation_count max] \
    [expr {[sta::worst_slack_cmd min] * 1e9}] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc eco_clean {} {
  return [expr {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0
    && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0}]
}

# -----------------------------------------------------------------------------
# Which cells changed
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

# -----------------------------------------------------------------------------
# Electrical misses
# -----------------------------------------------------------------------------
# The pins over a slew or capacitance limit, read from STA's report. A line
# that names a pin the database does not hold stops the repair.
proc eco_limit_pins {} {
  set file $::env(REPORTS_DIR)/eco_limits.rpt
  report_check_types -max_slew -max_capacitance -violators > $file
  set pins {}
  set in [open $file r]
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $in
  return [lsort -unique $pins]
}

# The database object of a reported pin: an instance pin, or a port of the
# top when the name holds no divider.
proc eco_pin {pin} {
  set slash [string last / $pin]
  if {$slash < 0} {
    set bterm [$::block findBTerm $pin]
    if {$bterm eq "NULL"} {
      set bterm [$::block findBTerm [string map {[ \\[ ] \\]} $pin]]
    }
    if {$bterm eq "NULL"} {
      utl::error FLW 1094 "Pin $pin of the limit report is not in the database."
    }
    return $bterm
  }
  set inst_name [string range $pin 0 [expr {$slash - 1}]]
  set mterm [string range $pin [expr {$slash + 1}] end]
  set inst [$::block findInst [string map {[ \\[ ] \\]} $inst_name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $inst_name]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 1094 "Pin $pin of the limit report is not in the database."
  }
  return [$inst findITerm $mterm]
}

# The strongest cell of the same function: sg13g2 cells differ in drive
# only by the number after the last underscore.
proc eco_strongest {master} {
  if {![regexp {^(.*)_([0-9]+)$} $master -> base drive]} {
    return ""
  }
  foreach candidate {16 12 8 4 2} {
    if {$candidate <= $drive} {
      return ""
    }
    set cell [get_lib_cells -quiet */${base}_$candidate]
    if {[llength $cell] > 0} {
      return [lindex $cell 0]
    }
  }
  return ""
}

# The driver of each net over a limit takes the strongest cell of its
# function. An SRAM output cannot be sized: it gets a buffer beside its pin,
# so that the SRAM drives only the short net to it.
proc eco_electrical {} {
  # The flow repairs to its own 1.2 ns (TOP_MAX_TRANSITION); the repair
  # after routing works to sign-off's, the kit's limit less ECO_SLEW_MARGIN
  # (ECO_MAX_TRANSITION), so that it changes only what sign-off would fail.
  set_max_transition $::env(ECO_MAX_TRANSITION) [current_design]
  set drivers [dict create]
  foreach pin [eco_limit_pins] {
    set net [[eco_pin $pin] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $iterm
      }
    }
  }
  set sized 0
  set buffered 0
  dict for {name iterm} $drivers {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set box [$iterm getBBox]
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [ord::dbu_to_microns [expr {[[$inst getBBox] yMin] - 4000}]]
      set net_name [[$iterm getNet] getName]
      insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $net_name] \
        -location [list $x $y] -buffer_name eco_sram_out_[incr buffered] \
        -net_name eco_sram_out_${buffered}_net
    } else {
      set cell [eco_strongest [$master getName]]
      if {$cell ne ""} {
        replace_cell [get_cells [$inst getName]] $cell
        incr sized
      }
    }
  }
  utl::info FLW 1095 "Electrical repair: [dict size $drivers] drivers, $sized sized up, $buffered SRAM outputs buffered."

  # Where the strongest driver is still too slow at a pin, the net is split:
  # on a net into an SRAM input a buffer beside that pin drives the net's
  # loads, and elsewhere a repeater of the strongest drive is asked for
  # halfway between the driver and its loads. The channels between the
  # partitions hold no rows, so a repeater asked for there is legalised
  # into the nearest band (u_axi_regs/net29683 on run 21's layout).
  # A top port over a limit is left to the report: a chip's own load and
  # pad decide its transition.
  set split [dict create]
  foreach pin [eco_limit_pins] {
    if {[string first / $pin] < 0} {
      utl::warn FLW 1100 "Port $pin is over a limit and left to the report."
      continue
    }
    set iterm [eco_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isOutputSignal] || [dict exists $split [$net getName]]} {
      continue
    }
    dict set split [$net getName] $iterm
  }
  set count 0
  dict for {net_name iterm} $split {
    set inst [$iterm getInst]
    set name eco_split_[incr count]
    if {[[$inst getMaster] isBlock]} {
      set box [$iterm getBBox]
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [ord::dbu_to_microns [expr {[[$inst getBBox] yMin] - 4000}]]
      insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $net_name] \
        -location [list $x $y] -buffer_name $name -net_name ${name}_net
    } else {
      set net [$iterm getNet]
      set sx 0
      set sy 0
      set loads 0
      foreach other [$net getITerms] {
        lassign [$other getAvgXY] ok x y
        if {[$other isOutputSignal]} {
          set dx $x
          set dy $y
        } else {
          set sx [expr {$sx + $x}]
          set sy [expr {$sy + $y}]
          incr loads
        }
      }
      set x [ord::dbu_to_microns [expr {($dx + $sx / $loads) / 2}]]
      set y [ord::dbu_to_microns [expr {($dy + $sy / $loads) / 2}]]
      insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets $net_name] \
        -location [list $x $y] -buffer_name $name -net_name ${name}_net
    }
  }
  utl::info FLW 1098 "Electrical repair: $count nets split."
}

# -----------------------------------------------------------------------------
# Legalisation and routing of a repair
# -----------------------------------------------------------------------------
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

# Cells that the repair left alone are locked for the legalisation, except
# those within 20 um of a new or resized cell: with every other cell locked,
# run 23's legaliser moved new cells by up to 565 um.
set ::eco_neighbour_um 20.0

proc eco_legalise {before} {
  set reach [ord::microns_to_dbu $::eco_neighbour_um]
  set changed {}
  foreach inst [$::block getInsts] {
    if {![eco_unchanged $before $inst]} {
      set box [$inst getBBox]
      lappend changed [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
  }
  set free 0
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || ![eco_unchanged $before $inst]} {
      continue
    }
    set box [$inst getBBox]
    set near 0
    foreach area $changed {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
        set near 1
        break
      }
    }
    if {$near} {
      incr free
    } else {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  utl::info FLW 1096 "Legalising [llength $changed] changed cells with $free neighbours free."
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

proc eco_route {before} {
  eco_legalise $before

  # Nets on new, moved or resized cells lose their wires and are routed again.
  set touched [dict create]
  foreach inst [$::block getInsts] {
    if {[eco_unchanged $before $inst] && ![dict exists $::eco_forced [$inst getName]]} {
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
  set ::eco_forced [dict create]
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
  eco_antenna_gates
}

# A gate that the diodes do not protect gets a larger gate
# In run 27 the antenna rounds ended with u_axi_regs/u_page_alloc/wire39316/A
# (sg13g2_buf_8) at a Metal2 area ratio of 325.71 against 200: each of
# five rounds put one more diode on the net, 20 to 30 um from the gate, and
# the router joined them to the net above the Metal2 piece that reaches the
# gate, so none counted for it. The ratio is the metal area over the gate
# area, so the cell of a gate still in violation after the rounds is given
# the strongest cell of its function, whose input gate is larger, and its
# nets are routed again.
proc eco_antenna_gates {} {
  set file $::env(REPORTS_DIR)/eco_antennas.rpt
  if {![check_antennas -report_file $file]} {
    return
  }
  set pin ""
  set gates [dict create]
  set in [open $file r]
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {$pin ne "" && [string match "*(VIOLATED)*" $line]} {
      dict set gates $pin 1
    }
  }
  close $in
  set nets [dict create]
  foreach pin [dict keys $gates] {
    set iterm [eco_pin $pin]
    set inst [$iterm getInst]
    set cell [eco_strongest [[$inst getMaster] getName]]
    if {$cell eq ""} {
      utl::warn FLW 1111 "Antenna at $pin: [[$inst getMaster] getName] has no larger cell of its function."
      continue
    }
    replace_cell [get_cells [$inst getName]] $cell
    foreach other [$inst getITerms] {
      set net [$other getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
    utl::info FLW 1112 "Antenna at $pin: [$inst getName] now [get_property $cell name]."
  }
  if {![dict size $nets]} {
    return
  }
  detailed_placement
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -congestion_iterations 100 -allow_congestion -verbose
  eco_release_guides
  detailed_route {*}$::all_args
  if {[check_antennas -report_file $file]} {
    utl::warn FLW 1113 "Antenna violations remain after the larger gates; see $file."
  }
}

# -----------------------------------------------------------------------------
# One round of repair
# -----------------------------------------------------------------------------
# With ECO_SIZE_ONLY, setup is repaired by sizing the routed cells only: a
# resized cell keeps its nets, whose extracted parasitics stay valid, where
# a new repeater's nets are judged on wire-load models (EST-0027). On the
# routed top of run 21 with sign-off's parasitics this took setup from
# -0.925 ns to +0.050 ns by resizing 97 cells. Hold buffers are new cells
# too, but each stands beside the pin that it delays.
proc eco_repair {} {
  if {$::env(ECO_SIZE_ONLY)} {
    eco_step "setup sizing" {
      repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap \
        -skip_gate_cloning -skip_buffering -skip_buffer_removal
    }
    # Hold comes before the electrical repair: once a long net is split,
    # each timing update routes the new nets globally through congested
    # cells again (GRT-0273), and the hold repair's many updates then took
    # minutes each on the routed top.
    eco_step "hold" {
      eco_hold
    }
    eco_step "electrical" {
      eco_electrical
    }
    eco_step "SRAM pin margins" {
      eco_sram_margins
    }
  } else {
    eco_step "design" {
      repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
    }
    eco_step "setup" {
      repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap
    }
    eco_step "hold" {
      repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_pin_swap
    }
  }
}

# Each step of a repair stands alone: an error in one is reported, the
# changes made so far are kept, and the next step runs.
proc eco_step {label body} {
  if {[catch {uplevel 1 $body} err]} {
    utl::warn FLW 1099 "Repair step '$label' stopped: $err"
  }
}

# -----------------------------------------------------------------------------
# Clock across the levels, on the routed clock nets
# -----------------------------------------------------------------------------
# post_cts.tcl balances the partitions' clock pins to within 0.05 ns of the
# latest and the top's registers to the partitions' registers, both on
# placement estimates. On run 26's routing the pins lay 2.071, 2.161, 2.139
# and 2.407 ns from the clock port at the slow corner, and top registers
# below the longest routed branches (the BIST controller, the power
# sequencer, 4.43 to 4.45 ns) came later than the partitions' registers
# allow (clock skew across levels 0.635 to 0.889 ns against 0.60 ns,
# targets_26). Here, on the extraction of the routing:
# 1. Each partition pin earlier than the latest by more than
#    ::eco_clock_tolerance gets a delay stage in front of its clock gate, as
#    post_cts.tcl places them. On run 26 this moves boundary timing the
#    right way: paths into the partitions had -0.093 to +0.060 ns of setup
#    slack and 0.40 to 0.62 ns of hold slack, paths out of them 0.46 to
#    0.60 ns of setup slack and 0.036 to 0.044 ns of hold slack.
# 2. A top port flop on clk_core later than the earliest partition pin plus
#    the partition's latest register (its view's max_clock_tree_path) plus
#    the 0.60 ns across the levels, less ::eco_clock_tolerance, has the
#    nearest balance stage above it made faster by one step. Port flops are
#    those that the skew target across the levels counts: top flops behind a
#    partition's data outputs or ahead of its data inputs. Run 36 judged
#    every top register here; it made 263 stages faster above 2,927
#    registers, the useful skew of the page allocator's range_end went with
#    them, and range_end[0] read -1.098 ns after the round.
set ::eco_clock_tolerance 0.05
set ::eco_data_ports {rd_* desc_* vd_* req_* gnt_* ob_* idle bist_*}

proc eco_arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc eco_partition_tree {} {
  set view [lsearch -inline $::env(SLOW_LIB_FILES) *cre_channel_slow.lib]
  set handle [open $view]
  set text [read $handle]
  close $handle
  set pin [string first {pin("clk_core")} $text]
  set start [string first max_clock_tree_path $text $pin]
  if {$pin < 0 || $start < 0 || ![regexp -start $start {values\("([0-9.]+)"\)} $text -> value]} {
    error "no max_clock_tree_path for clk_core in $view"
  }
  return $value
}

set ::eco_faster {
  sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1
  sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1
  sg13g2_dlygate4sd1_1 sg13g2_buf_2
  sg13g2_buf_1         sg13g2_buf_2
}

proc eco_partitions {} {
  set partitions {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq "cre_channel"} {
      lappend partitions $inst
    }
  }
  return $partitions
}

# Step 1, in every round: the pins move again when the clock nets are
# routed again (run 27: partition 3's pin 0.12 to 0.16 ns before the
# others after round 1, clock skew across levels 0.623 ns there in
# targets_27).
proc eco_partition_clocks {} {
  set tolerance $::eco_clock_tolerance
  set partitions [eco_partitions]
  if {![info exists ::eco_partition_stages]} {
    set ::eco_partition_stages 0
  }
  set stages 0
  for {set pass 1} {$pass <= 3} {incr pass} {
    set arrivals [lmap inst $partitions {eco_arrival "[$inst getName]/clk_core"}]
    set latest [tcl::mathfunc::max {*}$arrivals]
    utl::info FLW 1108 "Partition clock pins at [join [lmap a $arrivals {format %.3f $a}] {, }] ns."
    set added 0
    foreach inst $partitions arrival $arrivals {
      set deficit [expr {$latest - $arrival}]
      if {$deficit <= $tolerance} {
        continue
      }
      set cell [expr {$deficit > 0.15 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_2"}]
      set gate [[eco_driver [[$inst findITerm clk_core] getNet]] getInst]
      while {![string match *lgcp* [[$gate getMaster] getName]]} {
        set gate [[eco_driver [[$gate findITerm A] getNet]] getInst]
      }
      set box [$gate getBBox]
      incr stages
      set name eco_partition_clock_[incr ::eco_partition_stages]
      insert_buffer -buffer_cell $cell -buffer_name $name -net_name ${name}_net \
        -load_pins [get_pins "[$gate getName]/CLK"] \
        -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
      incr added
    }
    if {!$added} {
      break
    }
  }
  return $stages
}

# Step 2, in the first round: balance stages above late top registers.
# Clock pins of the top flops at the partitions' data ports
proc eco_port_flops {partitions} {
  set inputs {}
  set outputs {}
  foreach inst $partitions {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      set port [get_property $pin lib_pin_name]
      foreach pattern $::eco_data_ports {
        if {[string match $pattern $port]} {
          if {[get_property $pin direction] eq "input"} {
            lappend inputs $pin
          } else {
            lappend outputs $pin
          }
          break
        }
      }
    }
  }
  if {![llength $inputs] || ![llength $outputs]} {
    error "no partition data ports found"
  }
  set names {}
  foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
    if {![get_property $pin is_port]} {
      lappend names "[get_full_name [get_cells -of_objects $pin]]/CLK"
    }
  }
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    if {![get_property $pin is_port]} {
      lappend names [get_full_name $pin]
    }
  }
  set flops {}
  foreach pin [all_registers -clock clk_core -clock_pins] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      dict set flops [get_full_name $pin] $pin
    }
  }
  set found {}
  foreach name [lsort -unique $names] {
    if {[dict exists $flops $name]} {
      lappend found [dict get $flops $name]
    }
  }
  return $found
}

proc eco_clock {} {
  set tolerance $::eco_clock_tolerance
  set partitions [eco_partitions]
  set stages [eco_partition_clocks]
  set port_flops [eco_port_flops $partitions]
  utl::info FLW 1115 "[llength $port_flops] top port flops at the partitions' data ports."
  set bound [expr {[tcl::mathfunc::min {*}[lmap inst $partitions {eco_arrival "[$inst getName]/clk_core"}]]
                   + [eco_partition_tree] + 0.60 - $tolerance}]
  set trimmed 0
  for {set pass 1} {$pass <= 3} {incr pass} {
    set faster [dict create]
    set late 0
    foreach pin $port_flops {
      if {[get_property $pin arrival_max_rise] <= $bound} {
        continue
      }
      incr late
      set net [[sta::sta_to_db_pin $pin] getNet]
      for {set level 0} {$level < 6 && $net ne "NULL"} {incr level} {
        set driver [eco_driver $net]
        if {$driver eq "NULL"} {
          break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match clkbuf_* [$inst getName]] || [string match *lgcp* $master]} {
          break
        }
        if {[string match *clock_balance_* [$inst getName]] && [dict exists $::eco_faster $master]} {
          dict set faster [$inst getName] [dict get $::eco_faster $master]
          break
        }
        set input [$inst findITerm A]
        set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
      }
    }
    utl::info FLW 1109 [format "Clock pass %d: %d top port flops later than %.3f ns, %d balance stages made faster." \
      $pass $late $bound [dict size $faster]]
    if {![dict size $faster]} {
      break
    }
    dict for {name cell} $faster {
      replace_cell [get_cells $name] $cell
      incr trimmed
    }
  }
  set latest 0.0
  set name ""
  foreach pin [all_registers -clock clk_core -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && $arrival > $latest} {
      set latest $arrival
      set name [get_full_name $pin]
    }
  }
  utl::info FLW 1110 [format "Clock repair: %d partition delay stages, %d balance stages made faster; latest top register %s at %.3f ns." \
    $stages $trimmed $name $latest]
}

# -----------------------------------------------------------------------------
# Hold, by delay cells at the endpoints
# -----------------------------------------------------------------------------
# repair_timing -hold delays the path at a driver that serves every
# violating load. On run 26 that driver was a top port (dec_rx_last,
# dec_rx_data): the delay cells stood at the south edge and drove the long
# nets to the input buffers, hold39772 185.6 fF in 1.547 ns, and these paths
# became the worst setup paths (-0.612 ns, top_signoff_7). Here each
# endpoint that misses hold by less than ECO_HOLD_MARGIN gets a delay cell
# in front of its own pin, which loads only that pin. The cell is the
# smallest whose delay at the fast corner covers the miss, among those whose
# delay at the slow corner leaves the endpoint's setup slack at least
# ECO_SETUP_MARGIN. The delays are the kit's at a light load (about 5 fF,
# input slew 19 ps): dlygate4sd1 0.09/0.22 ns, dlygate4sd2 0.13/0.30 ns,
# dlygate4sd3 0.26/0.58 ns at fast/slow. An endpoint still short after a
# pass gets one more cell in the next pass, up to ECO_HOLD_PASSES passes. A
# top output port is left to the report, with a warning.
set ::eco_hold_cells {
  sg13g2_dlygate4sd1_1 0.09 0.22
  sg13g2_dlygate4sd2_1 0.13 0.30
  sg13g2_dlygate4sd3_1 0.26 0.58
}

proc eco_hold {} {
  set margin $::env(ECO_HOLD_MARGIN)
  set count 0
  set short 0
  for {set pass 1} {$pass <= $::env(ECO_HOLD_PASSES)} {incr pass} {
    set ends [find_timing_paths -path_delay min -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max [expr {$margin - 1e-4}]]
    if {[llength $ends] == 0} {
      break
    }
    # The path ends lapse at the first change, so the endpoints, their hold
    # misses and their setup slack are read before any.
    set misses {}
    foreach end $ends {
      set pin [get_property $end endpoint]
      lappend misses [list $pin [get_full_name $pin] [get_property $end slack]]
    }
    set misses [lmap miss $misses {
      lassign $miss pin name slack
      list $name $slack [get_property $pin slack_max]
    }]
    set inserted 0
    foreach miss $misses {
      lassign $miss name slack setup
      if {[string first / $name] < 0} {
        utl::warn FLW 1103 "Port $name misses hold and is left to the report."
        continue
      }
      set pin [get_pins $name]
      set need [expr {$margin - $slack}]
      set room [expr {$setup - $::env(ECO_SETUP_MARGIN)}]
      set cell ""
      foreach {candidate fast slow} $::eco_hold_cells {
        if {$slow > $room} {
          break
        }
        set cell $candidate
        if {$fast >= $need} {
          break
        }
      }
      if {$cell eq ""} {
        incr short
        utl::warn FLW 1104 [format "Hold at %s: %.3f ns short, and %.3f ns of setup slack leave no room for a delay cell." \
          $name $need [expr {$room + $::env(ECO_SETUP_MARGIN)}]]
        continue
      }
      set cell_name eco_hold_[incr count]
      insert_buffer -buffer_cell $cell -load_pins [list $pin] \
        -buffer_name $cell_name -net_name ${cell_name}_net
      incr inserted
    }
    utl::info FLW 1105 "Hold pass $pass: [llength $misses] endpoints within the margin, $inserted delay cells inserted."
    if {$inserted == 0} {
      break
    }
  }
  utl::info FLW 1106 "Hold repair: $count delay cells, $short endpoints without setup room."
}

# -----------------------------------------------------------------------------
# Hold cells on setup misses
# -----------------------------------------------------------------------------
# The hold repair before routing works on clock arrivals that routing moves.
# On run 36's routing the worst setup path, from the outcome log into a
# completion-log clock gate (-1.327 ns), held hold40599, a dlygate4sd3_1 of
# 0.710 ns at the slow corner, while the hold slack through it was 0.414 ns
# at the fast corner in both modes, 0.281 ns of it from the cell; nine such
# cells lay on 23 of the 443 setup misses, among them hold39455 at the port
# of channel 0's rd_valid. A cell of that repair (named holdN) on a setup
# miss is removed when, in both modes, the hold slack through it exceeds its
# own delay at the fast corner by ECO_HOLD_MARGIN. The cells are judged one
# at a time, worst setup path first, and again after each removal, since
# several can lie on one hold path. The driver and loads of a removed cell
# are routed again (::eco_forced).
set ::eco_forced [dict create]

proc eco_hold_relief {} {
  set margin $::env(ECO_HOLD_MARGIN)
  set candidates {}
  foreach path [find_timing_paths -path_delay max -group_path_count 2000 \
                  -endpoint_path_count 1 -slack_max 0] {
    foreach point [get_property $path points] {
      set name [get_full_name [get_property $point pin]]
      if {[regexp {^((?:.*/)?hold[0-9]+)/X$} $name -> cell] && [lsearch -exact $candidates $cell] < 0} {
        lappend candidates $cell
      }
    }
  }
  set removed 0
  foreach cell $candidates {
    set inst [$::block findInst $cell]
    if {$inst eq "NULL"} {
      continue
    }
    set slack 1e9
    set delay 0.0
    foreach mode {1 0} {
      set_case_analysis $mode [get_ports {scan_en test_mode}]
      set pin_slack [get_property [get_pins $cell/X] slack_min]
      if {![string is double -strict $pin_slack]} {
        set slack -1e9
      } else {
        set slack [expr {min($slack, $pin_slack)}]
      }
      foreach edge {rise fall} {
        set delay [expr {max($delay, [get_property [get_pins $cell/X] arrival_min_$edge]
                                     - [get_property [get_pins $cell/A] arrival_min_$edge])}]
      }
    }
    if {$slack - $delay < $margin} {
      utl::info FLW 1116 [format "Hold cell %s kept: %.3f ns of hold slack, %.3f ns of its own." $cell $slack $delay]
      continue
    }
    set driver [eco_driver [[$inst findITerm A] getNet]]
    if {$driver ne "NULL"} {
      dict set ::eco_forced [[$driver getInst] getName] 1
    }
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm getInst] ne $inst} {
        dict set ::eco_forced [[$iterm getInst] getName] 1
      }
    }
    remove_buffers $cell
    incr removed
    utl::info FLW 1116 [format "Hold cell %s removed: %.3f ns of hold slack, %.3f ns of its own." $cell $slack $delay]
  }
  utl::info FLW 1117 "Hold relief: [llength $candidates] hold cells on setup misses, $removed removed."
}

# -----------------------------------------------------------------------------
# SRAM pins within a margin of their limits
# -----------------------------------------------------------------------------
# The repair judges wires that its own rerouting changes: on run 26,
# re-encoder SRAM pins under their limits before the reroute ended over them
# after it (A_DIN[15] 0.616 ns and A_DIN[60] 0.5958 ns against 0.5952 ns,
# A_DOUT[45] 67.49 fF against 64 fF). SRAM pins are therefore repaired
# when over ECO_SRAM_MAX_TRANSITION and ECO_SRAM_MAX_CAPACITANCE, the SRAM
# models' 0.5952 ns and 64 fF less ECO_SLEW_MARGIN. Design-wide limits at
# these values are set only to list the SRAM pins over them, and are then set
# back to the values above every pin's own limit, so that no other pin is
# judged by them: STA takes the tighter of a pin's own and the design's limit.
proc eco_sram_margins {} {
  set srams {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend srams [$inst getName]
    }
  }
  set_max_transition $::env(ECO_SRAM_MAX_TRANSITION) [current_design]
  set_max_capacitance $::env(ECO_SRAM_MAX_CAPACITANCE) [current_design]
  set listed [catch {eco_limit_pins} pins]
  set_max_transition $::env(ECO_MAX_TRANSITION) [current_design]
  set_max_capacitance 10.0 [current_design]
  if {$listed} {
    error $pins
  }
  set outputs {}
  set inputs {}
  foreach pin $pins {
    set sram 0
    foreach name $srams {
      if {[string first $name/ $pin] == 0 && [string first / $pin [string length $name/]] < 0} {
        set sram 1
        break
      }
    }
    if {!$sram} {
      continue
    }
    set iterm [eco_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [eco_served $iterm]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    } else {
      lappend inputs $iterm
    }
  }
  set count 0
  foreach iterm [concat $outputs $inputs] {
    set inst [$iterm getInst]
    set box [$iterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {[[$inst getBBox] yMin] - 4000}]]
    set name eco_sram_pin_[incr count]
    if {[$iterm isOutputSignal]} {
      insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [[$iterm getNet] getName]] \
        -location [list $x $y] -buffer_name $name -net_name ${name}_net
    } else {
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list [get_pins [eco_iterm_name $iterm]]] \
        -location [list $x $y] -buffer_name $name -net_name ${name}_net
    }
  }
  utl::info FLW 1107 "SRAM pin margins: [llength $outputs] outputs and [llength $inputs] inputs buffered."
}

# A pin whose net already ends at a buffer of this repair, beside it: the
# net keeps the extracted parasitics of its routed wire until it is routed
# again, so STA still reads the old load there.
proc eco_served {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {$other eq $iterm} {
      continue
    }
    if {![string match "*eco_s*" [[$other getInst] getName]]} {
      return 0
    }
  }
  return 1
}

proc eco_iterm_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# Shift-mode hold at the synchronizers' first stages
# In shift mode vdd_ch_pgood and rst_cfg_n carry the other ports' budgets,
# with hold checked from an arrival at the mean clock latency, and missed
# by 0.164 to 0.198 ns and 0.011 ns (top_signoff_5, top_signoff_2), and
# rst_core_n into the core reset synchronizer by 0.044 ns (top_signoff_7). The
# functional mode leaves them to their synchronizers, so no repair sees these
# paths. Delay cells in front of the first stage add the hold time, and their
# setup slack is most of a clock period in both modes.
proc eco_shift_hold {} {
  set count 0
  foreach {pin cells} {
    u_pwrseq/u_pgood_sync/stage1$_DFF_PN0_/D 2
    u_cfg_reset_sync/stage1$_DFF_P_/D        1
    u_core_reset_sync/stage1$_DFF_P_/D       1
  } {
    for {set i 0} {$i < $cells} {incr i} {
      set name "shift_hold_[incr count]"
      insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $pin] \
        -buffer_name $name -net_name ${name}_net
    }
  }
}
