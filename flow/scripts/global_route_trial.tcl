# Trial global route of a placed level, for congestion and routed slack

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)

global_route -congestion_report_file $::env(REPORTS_DIR)/3_trial_congestion.rpt -allow_congestion -verbose

estimate_parasitics -global_routing
set ns [sta::time_sta_ui 1e-9]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  sta::redirect_string_begin
  report_checks -path_group $clock_name -path_delay max -group_path_count 1 -format slack_only \
    -corner slow
  set worst [sta::redirect_string_end]
  foreach line [split $worst "\n"] {
    if {[regexp "^$clock_name\\s+(-?\[0-9.\]+)\$" [string trim $line] -> slack]} {
      puts [format "routed estimate %-12s WNS %.3f ns" $clock_name [expr {$slack / $ns}]]
    }
  }
}
