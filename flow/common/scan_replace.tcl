# =============================================================================
# scan_replace.tcl
# Swap every flip-flop for its scan twin
# =============================================================================

# The swap must come before the grid, since scan_replace stops on a database
# with supply wires. The chains are stitched at placement.
set_dft_config -max_chains $::env(SCAN_CHAINS) -clock_mixing no_mix
scan_replace

set plain 0
set scan  0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL"} {
    incr scan
  } elseif {[regexp {^sg13g2_(df|dlh|dll)} [$master getName]]} {
    incr plain
  }
}
utl::info FLW 901 "Scan replace: $scan scan flops, $plain flops and latches left without scan."
