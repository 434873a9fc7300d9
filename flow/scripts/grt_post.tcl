# After global route and its repair: slack on the routed estimate

source [file join [file dirname [info script]] report_slack.tcl]
estimate_parasitics -global_routing
mie_report_slack $::env(REPORTS_DIR)/5_1_grt_slack.rpt "global route, $::env(DESIGN_NAME)"
report_checks -path_delay max -group_path_count 5 -corner slow -format full_clock_expanded \
  > $::env(REPORTS_DIR)/5_1_grt_worst_paths.rpt
report_checks -path_delay min -group_path_count 5 -corner fast -format full_clock_expanded \
  > $::env(REPORTS_DIR)/5_1_grt_worst_hold.rpt
