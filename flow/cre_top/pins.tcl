# =============================================================================
# pins.tcl
# Top pins by interface and edge, south order fixed
# =============================================================================

set block [ord::get_db_block]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach port [get_ports $pattern] {
      lappend found [get_full_name $port]
    }
    if {![llength $found]} {
      utl::error FLW 980 "Pin pattern $pattern matches no port."
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# Partition boxes, west to east, in um
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cre_channel"} {
    set box [$inst getBBox]
    lappend boxes [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
                        [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
  }
}
set boxes [lsort -real -index 0 $boxes]

# -----------------------------------------------------------------------------
# South edge
# -----------------------------------------------------------------------------
# The sequencers' and the decoder's port lists fix the order: channel 0,
# channel 1, decoder link, channel 2, channel 3, west to east, every bus from
# bit 0. The pins stand on every second Metal2 track. Channel 0, channel 1 and
# channel 3 are centred under their partitions, the decoder link on the
# channel between partitions 1 and 2. Channel 2 starts past the east end of
# the re-encoder SRAM, which stands on the south edge under partition 2.
set channel_ports {
  rd_data[*] rd_valid rd_ready
  pg_data[*] pg_valid pg_ready pg_last pg_abort
  cmd_data[*] cmd_valid cmd_ready
  sts_data[*] sts_valid sts_ready
}
set decoder_ports {
  dec_tx_data[*] dec_tx_valid dec_tx_ready dec_tx_last dec_tx_abort dec_tx_tag[*]
  dec_rx_data[*] dec_rx_valid dec_rx_ready dec_rx_last dec_rx_tag[*] dec_rx_fail
}

set pitch 0.96
set sram_east 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
    set sram_east [ord::dbu_to_microns [[$inst getBBox] xMax]]
  }
}

proc center_of {box} {
  return [expr {([lindex $box 0] + [lindex $box 1]) / 2}]
}

set groups {}
foreach channel {0 1 2 3} {
  set patterns {}
  foreach port $channel_ports {
    lappend patterns ch${channel}_$port
  }
  dict set groups $channel [port_names $patterns]
}
dict set groups decoder [port_names $decoder_ports]

set spans [dict create]
dict for {group names} $groups {
  dict set spans $group [expr {[llength $names] * $pitch}]
}
set starts [dict create \
  0       [expr {[center_of [lindex $boxes 0]] - [dict get $spans 0] / 2}] \
  1       [expr {[center_of [lindex $boxes 1]] - [dict get $spans 1] / 2}] \
  decoder [expr {([lindex $boxes 1 1] + [lindex $boxes 2 0]) / 2 - [dict get $spans decoder] / 2}] \
  2       [expr {$sram_east + 20.0}] \
  3       [expr {[center_of [lindex $boxes 3]] - [dict get $spans 3] / 2}]]

set last_x 0.0
foreach group {0 1 decoder 2 3} {
  set x [snap [dict get $starts $group] $pitch]
  if {$x <= $last_x} {
    utl::error FLW 981 "South pin group $group overlaps the group before it."
  }
  foreach name [dict get $groups $group] {
    place_pin -pin_name $name -layer $::env(IO_PLACER_V) -location [list $x 0.0] \
      -pin_size {0.20 0.72} -force_to_die_boundary
    set last_x $x
    set x [expr {$x + $pitch}]
  }
  utl::info FLW 982 [format "South group %s: %d pins from %.2f to %.2f um." $group \
    [llength [dict get $groups $group]] [snap [dict get $starts $group] $pitch] $last_x]
}

# -----------------------------------------------------------------------------
# North edge
# -----------------------------------------------------------------------------
# AXI4-Lite, interrupt, the VDD_CH handshake and the two resets enter between
# the two bitmap SRAMs, above the registers and the power sequencer. The
# resets come here rather than with the clocks, because rst_core_n closes the
# clamps through the power sequencer without a synchronizer, and from the west
# edge its wire alone took 2.5 ns of the cycle.
set die_x [ord::dbu_to_microns [[$block getDieArea] xMax]]
set_io_pin_constraint -region [format "top:%.2f-%.2f" [expr {$die_x / 2 - 80.0}] [expr {$die_x / 2 + 80.0}]] \
  -pin_names [port_names {s_axi_* irq vdd_ch_req vdd_ch_pgood rst_core_n rst_cfg_n}] -group -order

# -----------------------------------------------------------------------------
# West edge
# -----------------------------------------------------------------------------
# Clocks, test and scan enter at the foot of partition 0, whose own scan pins
# are on its west edge just above.
set row_y [lindex $boxes 0 2]
set_io_pin_constraint -region [format "left:%.2f-%.2f" [expr {$row_y - 60.0}] [expr {$row_y + 60.0}]] \
  -pin_names [port_names {clk_core clk_cfg test_mode scan_en scan_in[*] scan_out[*]}] \
  -group -order
