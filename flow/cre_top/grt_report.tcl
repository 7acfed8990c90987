# =============================================================================
# grt_report.tcl
# Timing at global route, from the router's own parasitics
# =============================================================================

# The stock metrics are skipped, so this prints the figures that decide
# whether the top goes on to detailed routing, from the parasitics of the last
# incremental route of grt_repair.tcl.
foreach {kind flag} {setup -max hold -min} {
  set worst [sta::worst_slack_cmd [string trimleft $flag -]]
  set total [sta::total_negative_slack_cmd [string trimleft $flag -]]
  utl::info FLW 1070 [format "Global route %s: worst slack %.3f ns, total negative slack %.1f ns." \
    $kind [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
}
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 3
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay min -fields {fanout cap slew} -digits 3
