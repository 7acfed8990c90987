# =============================================================================
# targets_aon_tap_corner.tcl
# Top with the south VDD_AON east tap on its ring
# =============================================================================

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set tm2   [[ord::get_db_tech] findLayer TopMetal2]
set net   [$block findNet VDD_AON]

# South side of the ring
set ring {}
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [$box getTechLayer] ne $tm2} continue
    if {[$box yMax] < [$core yMin] && [$box xMax] > [$core xMax]} {
      set ring [list [$box yMin] [$box yMax]]
    }
  }
}
if {$ring eq {}} {
  utl::error FLW 963 "No TopMetal2 side of the VDD_AON ring south of the core."
}

# Southmost east tap
set south {}
foreach bterm [$net getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box xMax] != [$die xMax] || [$box yMax] == [$die yMax]} continue
    if {$south eq {} || [$box yMin] < [[lindex $south 1] yMin]} {
      set south [list $bpin $box]
    }
  }
}
if {$south eq {}} {
  utl::error FLW 964 "No east VDD_AON tap found to move."
}

lassign $south bpin box
set x0 [$box xMin]
set bterm [$bpin getBTerm]
odb::dbBPin_destroy $bpin
set moved [odb::dbBPin_create $bterm]
odb::dbBox_create $moved $tm2 $x0 [lindex $ring 0] [$die xMax] [lindex $ring 1]
$moved setPlacementStatus FIRM

write_db $::env(CASE_OUT)
