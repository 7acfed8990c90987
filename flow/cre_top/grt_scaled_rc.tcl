# =============================================================================
# grt_scaled_rc.tcl
# Global route hook with the wire estimate scaled per corner (trial)
# =============================================================================

# Not part of the flow. Run as a trial of the global route stage with
#   PRE_GLOBAL_ROUTE_TCL=<checkout>/flow/cre_top/grt_scaled_rc.tcl
# on the stock flow's command line, in a results folder of its own.
# Sign-off scales the extracted capacitance by 1.12 at the slow corner and
# 0.88 at the fast one; this hook gives the platform's wire values the same
# scaling per corner, then runs the stage's own setup.
set handle [open $::env(PLATFORM_DIR)/setRC.tcl]
set lines [split [read $handle] "\n"]
close $handle
set scaled 0
foreach line $lines {
  if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> layer r c]} {
    foreach {corner s} {slow 1.12 fast 0.88} {
      set_layer_rc -corner $corner -layer $layer -resistance $r -capacitance [expr {$c * $s}]
    }
    incr scaled
  } elseif {[regexp {^\s*set_wire_rc\s+(-signal|-clock)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> kind r c]} {
    foreach {corner s} {slow 1.12 fast 0.88} {
      set_wire_rc $kind -corner $corner -resistance $r -capacitance [expr {$c * $s}]
    }
    incr scaled
  }
}
if {$scaled != 7} { error "setRC.tcl: $scaled lines scaled, 7 expected" }
puts "TRIAL: $scaled wire estimate lines scaled per corner"
source [file dirname [file normalize [info script]]]/grt_setup.tcl
