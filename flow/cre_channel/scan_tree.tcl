# =============================================================================
# scan_tree.tcl
# Scan enable and SRAM pin trees of the partition, before the timing repair
# of placement
# =============================================================================

# The partition's functional SDC leaves scan_en free, so the placement repair
# buffers its 2,700 loads for fanout alone: on run channel_route_7 that gave a
# chain of up to nine levels of sg13g2_buf_1, and on a core 1.9% smaller the
# routed wires of the same chain took the path from scan_en to
# u_outbound/u_keystream/key[25] to -0.905 ns at sign-off (268 endpoints).
# The repair buffers are taken out here and the net gets a tree by position
# (buffer_tree.tcl, as the top's scan trees), rooted beside the port buffer,
# before the placement's timing repair, which then sizes it. (After that
# repair, the net edits stop on EST-0104: the estimated parasitics are kept
# up to date from then on.)
set block [ord::get_db_block]
source [file join [file dirname [file normalize [info script]]] .. cre_top buffer_tree.tcl]

proc tree_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

set bterm [$block findBTerm scan_en]
if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
  utl::error FLW 1130 "No port scan_en for the scan tree."
}

# The port buffer stays: port budgets are set at its input.
set root [$bterm getNet]
set port_loads [input_loads $root]
if {[llength $port_loads] == 1} {
  set port_buffer [[lindex $port_loads 0 0] getInst]
  if {[tree_buffer $port_buffer]} {
    set root [[$port_buffer findITerm X] getNet]
  }
}

# Every load behind the repair buffers, and the buffers themselves
set sinks {}
set buffers {}
set nets [list $root]
while {[llength $nets]} {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[tree_buffer $inst]} {
      lappend buffers $inst
      lappend nets [[$inst findITerm X] getNet]
    } else {
      lappend sinks $iterm
    }
  }
}
if {[llength $sinks] < 9} {
  utl::error FLW 1131 "scan_en reaches [llength $sinks] loads; a tree needs more than eight."
}

foreach iterm $sinks {
  if {[$iterm getNet] ne $root} {
    $iterm disconnect
    $iterm connect $root
  }
}
foreach inst $buffers {
  set out [[$inst findITerm X] getNet]
  odb::dbInst_destroy $inst
  if {[llength [$out getITerms]] == 0 && [llength [$out getBTerms]] == 0} {
    odb::dbNet_destroy $out
  }
}

set ::tree_buffers 0
set ::tree_name scan_tree
set box [[lindex [$bterm getBPins] 0] getBBox]
foreach iterm [$root getITerms] {
  if {[$iterm isOutputSignal]} {
    set box [[$iterm getInst] getBBox]
  }
}
build_tree [add_buffer [input_loads $root] sg13g2_buf_16 [list [$box xMax] [$box yMin]]]
utl::info FLW 1132 [format "scan_en: %d loads, %d repair buffers removed, %d tree buffers." \
  [llength $sinks] [llength $buffers] $::tree_buffers]

# -----------------------------------------------------------------------------
# SRAM pins over the fanout limit
# -----------------------------------------------------------------------------
# The placement repair's wire buffers can take more pins of one SRAM than the
# fanout limit of 8: on run channel_route_10, u_slot_buffer/u_sram_east/wire2825
# (sg13g2_buf_4) drove 12 A_BIST_DIN pins from its first stage on, and
# sign-off failed it. Such a net gets a tree by position as well.
set ::tree_name sram_tree
set crowded {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
  set loads [input_loads $net]
  if {[llength $loads] <= 8} continue
  foreach load $loads {
    if {[[[[lindex $load 0] getInst] getMaster] isBlock]} {
      lappend crowded $net
      break
    }
  }
}
set before $::tree_buffers
foreach net $crowded {
  build_tree $net
}
utl::info FLW 1133 [format "%d nets into SRAM pins over the fanout limit, %d tree buffers." \
  [llength $crowded] [expr {$::tree_buffers - $before}]]

# insert_buffer numbers the tree's buffers and nets apart, so that a net can
# take another buffer's name; such a net's SPEF nodes would then read as that
# buffer's pins, and its netlist would not read. They are renamed here.
source [file join [file dirname [file normalize [info script]]] .. cre_top net_names.tcl]

detailed_placement
check_placement -verbose

