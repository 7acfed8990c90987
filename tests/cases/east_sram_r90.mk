# =============================================================================
# east_sram_r90.mk
# Partition settings with the east SRAM's pins on the edge
# =============================================================================

include flow/cre_channel/config.mk

# The east column turned R90 like the west one faces its pins out of the
# partition, which check_floorplan.tcl must reject.
export SRAM_EAST_ORIENT = R90
