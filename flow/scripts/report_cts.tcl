# Clock tree figures and slack of a level after the tree, at both corners

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set ::clock_tree_built 1
source $::env(MIE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set report [open $::env(REPORT_FILE) w]
foreach corner {slow fast} {
  sta::redirect_string_begin
  report_clock_skew -setup -corner $corner
  report_clock_latency -corner $corner
  set text [sta::redirect_string_end]
  puts $report "== $corner\n$text"
}
set ns [sta::time_sta_ui 1e-9]
sta::redirect_string_begin
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
set text [sta::redirect_string_end]
puts $report $text
close $report
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  > $::env(REPORTS_DIR)/4_worst_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  > $::env(REPORTS_DIR)/4_worst_hold.rpt
