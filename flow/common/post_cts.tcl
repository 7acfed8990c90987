# =============================================================================
# post_cts.tcl
# Constraints against the built tree, then timing repair
# =============================================================================

# Port budgets count from the mean clock arrival, which exists only now, so the
# SDC is read again before repair.
set ::clock_tree_built 1
read_sdc $::env(CRE_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
