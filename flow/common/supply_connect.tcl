# =============================================================================
# supply_connect.tcl
# Supply pins of cells added since the grid
# =============================================================================

# Port buffers and repair add cells after the grid stage, and the stock flow
# connects their supply pins only at the final report.
global_connect
