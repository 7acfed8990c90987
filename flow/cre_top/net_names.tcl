# =============================================================================
# net_names.tcl
# Nets renamed apart from instances of the same name, before detailed routing
# and again before the final views
# =============================================================================

# The tree scripts insert buffers with a name for the buffer and one for its
# net, and the numbers that insert_buffer appends can make a net's name equal
# to another buffer's. In the SPEF, that net's internal nodes (NAME:N) then
# read as pins of the buffer, and the reader drops them (STA-1652). Such nets
# get a suffix here: at the start of the routing session (PRE_DETAIL_ROUTE_TCL),
# so that the repair after routing reads their parasitics whole, and again
# before the final database, netlist and SPEF are written.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set new "${name}_net"
  while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
    append new _
  }
  $net rename $new
  incr renamed
}
utl::info FLW 1060 "$renamed nets renamed apart from instances of the same name."
