# =============================================================================
# outline.tcl
# Top outline from the partition row and bands
# =============================================================================

# The floorplan stage reads DIE_AREA and CORE_AREA after this hook, so the
# outline follows the partition abstract that the netlist was linked with.
set partition [[ord::get_db] findMaster cre_channel]
if {$partition eq "NULL"} {
  utl::error FLW 955 "No cre_channel abstract is loaded."
}
set partition_w [ord::dbu_to_microns [$partition getWidth]]
set partition_h [ord::dbu_to_microns [$partition getHeight]]

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite CoreSite]
  if {$site ne "NULL"} break
}
set site_x [ord::dbu_to_microns [$site getWidth]]
set site_y [ord::dbu_to_microns [$site getHeight]]

# -----------------------------------------------------------------------------
# Core and die
# -----------------------------------------------------------------------------
# Four partitions and three channels in a row with a passage at each end. The
# core keeps whole sites and rows, and the south band whole rows, so that the
# row's south edge lies on a row boundary. The ring margin holds the three
# rings and the north supply taps outside them.
set row_w  [expr {4 * $partition_w + 3 * $::env(TOP_CHANNEL)}]
set south  [expr {round($::env(TOP_SOUTH_BAND) / $site_y) * $site_y}]
set core_w [expr {round(($row_w + 2 * $::env(TOP_END_PASSAGE)) / $site_x) * $site_x}]
set core_h [expr {round(($south + $partition_h + $::env(TOP_NORTH_BAND)) / $site_y) * $site_y}]

# The core is kept at least twice as wide as tall, by wider end passages.
# The global placer sizes its bins from the core: at 2.0006 (run 27) it took
# 512 x 256 bins of 7.65 x 7.65 um, and at 1.9956 (run 29, on the partition
# of channel_route_11) 256 x 256 bins of 15.23 x 7.63 um, and the placement
# repair of run 29 ended at -2.032 ns on 619 endpoints, against +0.051 ns in
# run 27. Bins fixed at 512 x 512 (GLOBAL_PLACEMENT_ARGS) diverged (GPL-0305).
if {$core_w < 2.0 * $core_h} {
  set core_w [expr {ceil(2.0 * $core_h / (2.0 * $site_x)) * 2.0 * $site_x}]
}

set margin_x [expr {round($::env(TOP_RING_MARGIN) / $site_x) * $site_x}]
set margin_y [expr {round($::env(TOP_RING_MARGIN) / $site_y) * $site_y}]
set die_w    [expr {$core_w + 2 * $margin_x}]
set die_h    [expr {$core_h + 2 * $margin_y}]

set ::env(DIE_AREA)  [format "0 0 %.2f %.2f" $die_w $die_h]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" \
  $margin_x $margin_y [expr {$margin_x + $core_w}] [expr {$margin_y + $core_h}]]

utl::info FLW 956 [format "Die %.2f x %.2f um (aspect %.3f), core %.2f x %.2f um." \
  $die_w $die_h [expr {$die_w / $die_h}] $core_w $core_h]
utl::info FLW 957 [format "Partition row %.2f x %.2f um, south band %.2f um, north band %.2f um." \
  $row_w $partition_h $south [expr {$core_h - $south - $partition_h}]]
