# =============================================================================
# outline.tcl
# Partition outline from the synthesized area
# =============================================================================

set aspect      1.3
set utilization 0.52
set scan_mux    14.5
# Growth from the scan netlist to the routed cells, measured on the routed
# partition of run channel_route_9 (345,064 um2 against 261,365 um2 of
# cells and scan muxes), with the scan enable tree by position. Run
# channel_route_4 had grown 1.34, and channel_route_7 1.303.
set growth      1.320

read_db $::env(SYNTH_ODB)
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Areas
# -----------------------------------------------------------------------------
# ABC's buffers are removed at the floorplan, so they are left out here too.
set cell_area  0.0
set macro_area 0.0
set flops      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  if {[string match sg13g2_buf_* $name]} continue
  set cell_area [expr {$cell_area + $area}]
  if {[string match sg13g2_df* $name]} {
    incr flops
  }
}

# Scan muxes, clock tree and repair are not in the netlist yet.
set routed_area [expr {($cell_area + $scan_mux * $flops) * $growth}]
set core_target [expr {($routed_area + $macro_area) / $utilization}]

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------
# The die is 1.3 times as tall as wide. The core keeps whole sites
# and rows, with a margin of two rows and sixteen sites for the pins.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite CoreSite]
  if {$site ne "NULL"} break
}
set site_x    [ord::dbu_to_microns [$site getWidth]]
set site_y    [ord::dbu_to_microns [$site getHeight]]
set margin_x  [expr {16 * $site_x}]
set margin_y  [expr {2 * $site_y}]

# (w - 2 mx)(aspect w - 2 my) = core_target
set a [expr {$aspect}]
set b [expr {-2.0 * ($margin_y + $aspect * $margin_x)}]
set c [expr {4.0 * $margin_x * $margin_y - $core_target}]
set die_w [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]

set core_w [expr {round(($die_w - 2 * $margin_x) / $site_x) * $site_x}]
set core_h [expr {round(($aspect * $die_w - 2 * $margin_y) / $site_y) * $site_y}]
set die_w  [expr {$core_w + 2 * $margin_x}]
set die_h  [expr {$core_h + 2 * $margin_y}]

set out [open $::env(OUTLINE_MK) w]
puts $out "# Written by outline.tcl from [file tail $::env(SYNTH_ODB)]"
puts $out [format "# cells %.0f um2, flops %d, routed %.0f um2, macros %.0f um2, core %.0f um2" \
  $cell_area $flops $routed_area $macro_area [expr {$core_w * $core_h}]]
puts $out [format "export DIE_AREA  = 0 0 %.2f %.2f" $die_w $die_h]
puts $out [format "export CORE_AREA = %.2f %.2f %.2f %.2f" \
  $margin_x $margin_y [expr {$margin_x + $core_w}] [expr {$margin_y + $core_h}]]
close $out

utl::info FLW 920 [format "Outline %.2f x %.2f um (aspect %.3f), core %.2f x %.2f um, predicted routed utilization %.1f%%." \
  $die_w $die_h [expr {$die_h / $die_w}] $core_w $core_h \
  [expr {100.0 * ($routed_area + $macro_area) / ($core_w * $core_h)}]]
