# =============================================================================
# tapcell.tcl
# Row cutting with a keep-out around every macro
# =============================================================================

# The kit needs no taps. Rows are cut back from each macro by its halo, so that
# no cell sits against the macro's pins or edge.
cut_rows -halo_width_x $::env(SRAM_HALO) -halo_width_y $::env(SRAM_HALO)
