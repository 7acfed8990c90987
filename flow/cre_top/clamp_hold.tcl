# =============================================================================
# clamp_hold.tcl
# Clamps held during repair after placement
# =============================================================================

# Repair after placement swaps pins unasked, and a swap on a clamp would move
# a held partition output net (ODB-0372). The clamps are held for this step
# only, and clamp_release.tcl frees them for sizing in the later repairs,
# which are told to skip pin swaps.
set block [ord::get_db_block]
set held 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cre_channel"} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || ![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      set clamp [$load getInst]
      if {$clamp ne $inst && ![$clamp isDoNotTouch]} {
        $clamp setDoNotTouch 1
        incr held
      }
    }
  }
}
utl::info FLW 998 "$held clamps held for repair after placement."
