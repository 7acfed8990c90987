# =============================================================================
# clamp_release.tcl
# Clamps freed after repair, supplies connected
# =============================================================================

set block [ord::get_db_block]
set released 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cre_channel"} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || ![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      set clamp [$load getInst]
      if {$clamp ne $inst && [$clamp isDoNotTouch]} {
        $clamp setDoNotTouch 0
        incr released
      }
    }
  }
}
utl::info FLW 999 "$released clamps freed after repair."

source [file dirname [file normalize [info script]]]/../common/supply_connect.tcl
