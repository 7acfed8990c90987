# =============================================================================
# place_cleanup.tcl
# Rebuffer chains and early hold buffers removed
# =============================================================================

# Hold buffers against ideal clocks are undone by the tree, so they go with the
# rebuffer chains, and setup is repaired once more without new buffers.
source [file dirname [file normalize [info script]]]/rebuffer_chains.tcl
remove_rebuffer_chains 1

estimate_parasitics -placement
report_worst_slack -max
repair_timing -setup -repair_tns 100 -skip_pin_swap -sequence "unbuffer,sizeup,clone"
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns

source [file dirname [file normalize [info script]]]/clamp_release.tcl
