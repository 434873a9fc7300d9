# Setup and hold slack per clock and corner, to a report file

proc mie_report_slack {path title} {
  set ns [sta::time_sta_ui 1e-9]
  set report [open $path w]
  puts $report $title
  puts $report [format "%-12s %-6s %10s %10s %8s %10s" clock corner "WNS (ns)" "TNS (ns)" failing "hold (ns)"]
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach corner {slow fast} {
      set figures {}
      foreach delay {max min} {
        sta::redirect_string_begin
        report_checks -path_group $clock_name -path_delay $delay -group_path_count 100000 \
          -endpoint_path_count 1 -format slack_only -corner $corner
        set text [sta::redirect_string_end]
        set worst ""
        set tns 0.0
        set failing 0
        foreach line [split $text "\n"] {
          if {[regexp {^(\S+)\s+(-?[0-9.]+)$} [string trim $line] -> group slack] && $group == $clock_name} {
            if {$worst == "" || $slack < $worst} {
              set worst $slack
            }
            if {$slack < 0} {
              set tns [expr {$tns + $slack}]
              incr failing
            }
          }
        }
        lappend figures $worst $tns $failing
      }
      lassign $figures setup tns failing hold
      if {$setup == "" && $hold == ""} {
        continue
      }
      set setup_text -
      set hold_text -
      if {$setup != ""} {
        set setup_text [format %.3f [expr {$setup / $ns}]]
      }
      if {$hold != ""} {
        set hold_text [format %.3f [expr {$hold / $ns}]]
      }
      puts $report [format "%-12s %-6s %10s %10.3f %8d %10s" $clock_name $corner $setup_text \
        [expr {$tns / $ns}] $failing $hold_text]
    }
  }
  close $report
  set channel [open $path]
  puts [read $channel]
  close $channel
}
