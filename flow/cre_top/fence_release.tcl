# =============================================================================
# fence_release.tcl
# North band fence removed after global placement
# =============================================================================

set block  [ord::get_db_block]
set region [$block findRegion north_band]
if {$region ne "NULL"} {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  utl::info FLW 996 "North band fence removed."
}

source [file dirname [file normalize [info script]]]/clamp_place.tcl
source [file dirname [file normalize [info script]]]/copy_place.tcl
