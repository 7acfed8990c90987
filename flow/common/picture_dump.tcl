# =============================================================================
# picture_dump.tcl
# Writes instance boxes of a database for the layout picture
# =============================================================================

read_db $::env(PICTURE_ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(PICTURE_BOXES) w]

set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]"

# Instance boxes, grouped by their first hierarchy level
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set box [$inst getBBox]
  set path [split [$inst getName] "/"]
  set group [expr {[llength $path] > 1 ? [lindex $path 0] : "glue"}]
  if {[$master isBlock]} {
    set group macro
  }
  puts $out "$group [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
}

close $out
