# Checks of a placed level, and its slack per clock at the slow corner

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 1_2_yosys.sdc
source [file join [file dirname [info script]] .. $::env(DESIGN_NAME) plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}
set report [open $::env(REPORT_FILE) w]
proc note {report text} {
  puts $report $text
  puts $text
}

# Unconstrained endpoints. Timing is brought up to date first, so that only
# the lines of check_setup land in its report.
estimate_parasitics -placement
report_worst_slack -max > /dev/null
set unconstrained_file $::env(REPORTS_DIR)/3_unconstrained.rpt
check_setup -unconstrained_endpoints -no_clock -generated_clocks -verbose > $unconstrained_file
set channel [open $unconstrained_file]
set text [string trim [read $channel]]
close $channel

# An output port tied to a constant cell has no path to time, so it is
# listed apart and passes.
proc tied_output {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm == "NULL" || [$bterm getIoType] != "OUTPUT" || [$bterm getNet] == "NULL"} {
    return 0
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^TIE} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
# A forwarded clock leaves on an output port that is itself a clock source.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_name $source]
  }
}
# Spare flops have their inputs tied by design, so their pins are listed
# apart and pass.
set spare_patterns {}
if {[info exists ::mie::spares]} {
  foreach cluster $::mie::spares {
    lappend spare_patterns "[lindex $cluster 0]_*"
  }
}
proc is_spare {patterns item} {
  foreach pattern $patterns {
    if {[string match $pattern $item]} {
      return 1
    }
  }
  return 0
}
# A data pin that only a set_max_delay from an unclocked port reaches, such
# as a reset synchronizer's first stage, is listed by check_setup although
# the bound times it. Such a pin passes if a timed path ends on it and meets.
proc bounded_pin {item} {
  set pins [get_pins -quiet $item]
  if {[llength $pins] != 1} {
    return 0
  }
  sta::redirect_string_begin
  report_checks -to $pins -path_delay max -format end -corner slow
  set text [sta::redirect_string_end]
  expr {[string first "(MET)" $text] >= 0}
}
set open_items {}
set tied {}
set spare_items {}
set bounded {}
foreach line [split $text "\n"] {
  set item [string trim $line]
  if {$item == "" || [string match Warning:* $item] || [lsearch -exact $clock_ports $item] >= 0} {
    continue
  }
  if {[tied_output $block $item]} {
    lappend tied $item
  } elseif {[is_spare $spare_patterns $item]} {
    lappend spare_items $item
  } elseif {[bounded_pin $item]} {
    lappend bounded $item
  } else {
    lappend open_items $item
  }
}
if {[llength $bounded] > 0} {
  note $report "data pins timed only by a path delay bound, met: $bounded"
}
if {[llength $tied] > 0} {
  note $report "outputs tied to a constant: $tied"
}
if {[llength $spare_items] > 0} {
  note $report "spare cell pins with tied inputs: [llength $spare_items]"
}
set undriven {}
foreach item $open_items {
  set bterm [$block findBTerm $item]
  if {$bterm != "NULL" && [$bterm getIoType] == "OUTPUT" && [$bterm getNet] != "NULL"} {
    set driven 0
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driven 1
      }
    }
    if {!$driven} {
      lappend undriven $item
    }
  }
}
if {[llength $undriven] > 0} {
  lappend failures "outputs without a driver (a constant left as an assignment): $undriven"
}
if {[llength $open_items] > [llength $undriven]} {
  lappend failures "constraints leave endpoints or clocks open (see $unconstrained_file)"
  puts $text
}

# macros: placed, inside the core, on the row grid, apart, as planned
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend failures "macro $name is not placed"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0 ||
      ([$box yMin] - [$core yMin]) % $row_height != 0} {
    lappend failures "macro $name is off the site grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other != $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  note $report "macro $name [$inst getOrient] at ([expr {double([$box xMin]) / $dbu}],\
    [expr {double([$box yMin]) / $dbu}])"
}
if {[catch {check_placement} message]} {
  lappend failures "illegal placement: $message"
}

# supplies: every cell on VDD and VSS, and each grid connected
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL"} {
      incr open_supply
      if {$open_supply <= 10} {
        puts "  unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$open_supply > 0} {
  lappend failures "$open_supply supply pins unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "grid of $net is broken: $message"
  }
}

# scan: every flop a scan flop, each scan input on a net
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] == "CORE" && [$master isSequential] &&
      ![regexp {^(ICG|SDFH)} [$master getName]]} {
    incr plain
  } elseif {[string match SDFH* [$master getName]] && [[$inst findITerm SI] getNet] == "NULL"} {
    lappend failures "scan flop [$inst getName] has no scan input"
  }
}
if {$plain > 0} {
  lappend failures "$plain flops are not scan flops"
}

# The functional SDC holds every SE pin at 0 and cuts the setup check of SI
# on that ground. That is true only where the pin hangs on the scan enable
# port through buffers and an even number of inverters, or on a tie-low
# cell (spares).
proc scan_enable_source {net} {
  set inversions 0
  for {set depth 0} {$depth < 32 && $net != "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        return [expr {$inversions % 2 ? "inverted [$bterm getName]" : [$bterm getName]}]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == "NULL"} {
      return "no driver"
    }
    set master_name [[$driver getMaster] getName]
    if {[string match TIELO* $master_name] && $inversions % 2 == 0} {
      return "tie low"
    }
    if {[string match INV* $master_name]} {
      incr inversions
    } elseif {![regexp {^(BUF|HB)} $master_name]} {
      return $master_name
    }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return "no driver"
}
set stray_enables 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set source [scan_enable_source [[$inst findITerm SE] getNet]]
  if {$source != $::mie::scan_enable && $source != "tie low"} {
    incr stray_enables
    if {$stray_enables <= 5} {
      puts "  SE of [$inst getName] comes from $source"
    }
  }
}
if {$stray_enables > 0} {
  lappend failures "$stray_enables scan flops take SE from elsewhere than $::mie::scan_enable"
}

# timing at the slow corner, one line per clock
set ns [sta::time_sta_ui 1e-9]
note $report [format "%-12s %10s %12s %10s" clock "WNS (ns)" "TNS (ns)" "failing"]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  sta::redirect_string_begin
  report_checks -path_group $clock_name -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0 -format slack_only -corner slow
  set ends [sta::redirect_string_end]
  set tns 0.0
  set failing 0
  foreach line [split $ends "\n"] {
    if {[regexp {^(\S+)\s+(-[0-9.]+)$} [string trim $line] -> group slack] && $group == $clock_name} {
      set tns [expr {$tns + $slack}]
      incr failing
    }
  }
  sta::redirect_string_begin
  report_checks -path_group $clock_name -path_delay max -group_path_count 1 -format slack_only \
    -corner slow
  set worst [sta::redirect_string_end]
  set wns ""
  foreach line [split $worst "\n"] {
    regexp "^$clock_name\\s+(-?\[0-9.\]+)\$" [string trim $line] -> wns
  }
  if {$wns == ""} {
    note $report [format "%-12s %10s" $clock_name "no paths"]
    continue
  }
  note $report [format "%-12s %10.3f %12.3f %10d" $clock_name [expr {$wns / $ns}] \
    [expr {$tns / $ns}] $failing]
}
sta::redirect_string_begin
report_worst_slack -min -digits 1
set hold [sta::redirect_string_end]
regexp {(-?[0-9.]+)} $hold -> hold
note $report [format "hold (both corners, before the clock tree): %.3f ns" [expr {$hold / $ns}]]
report_checks -path_delay max -group_path_count 5 -corner slow -format full_clock_expanded \
  > $::env(REPORTS_DIR)/3_worst_paths.rpt

foreach failure $failures {
  note $report "FAIL: $failure"
}
close $report
if {[llength $failures] > 0} {
  exit 1
}
