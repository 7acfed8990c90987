# =============================================================================
# eco_extract.tcl
# Extraction of a copy of the routed top, in a session of its own
# =============================================================================

# Called by eco_procs.tcl (eco_read_extraction) with ECO_ODB, the copy, and
# ECO_SPEF, the stem of the SPEF files. Extracting in the routing session
# dropped the router's patches from the wires, so the routing session never
# extracts its own database. Writes the nominal extraction and, as sign-off
# reads it, the slow and fast corners with the capacitance scaled by 1.12
# and 0.88.
read_db $::env(ECO_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set nominal $::env(ECO_SPEF).spef
write_spef $nominal
foreach {corner scale} {slow 1.12 fast 0.88} {
  set in  [open $nominal r]
  set out [open $::env(ECO_SPEF)_$corner.spef w]
  set units 0
  while {[gets $in line] >= 0} {
    if {[string match "\*C_UNIT *" $line]} {
      set line "*C_UNIT $scale PF"
      incr units
    }
    puts $out $line
  }
  close $in
  close $out
  if {$units != 1} {
    utl::error FLW 1097 "The extraction $nominal holds $units capacitance unit lines, not one."
  }
}
