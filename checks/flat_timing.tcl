# Flat setup and hold of the top with every partition copy, one mode and corner a session
#
# It runs in OpenSTA, the timer of the sign-off, under the SDC that the
# sign-off timed the top with at this mode and corner (its effective SDC,
# which names the reference pin of each port budget). The port budgets then
# count from the same registers as at sign-off and in the hand-off's SDC: the
# top's own, since inside a partition's view no register is seen. Read
# afresh, the mode's SDC would count them from the mean of every register of
# the block, and the partitions' 30,431 flops would move that reference (see
# the Checks document, Flat timing).

proc fail {text} {
  puts "FAIL: flat $::mode $::corner: $text"
  exit 1
}

set mode [expr {[info exists ::env(CHECKS_MODE)] ? $::env(CHECKS_MODE) : "mode"}]
set corner [expr {[info exists ::env(CHECKS_CORNER)] ? $::env(CHECKS_CORNER) : "corner"}]
foreach name {CHECKS_TOP CHECKS_LIBS CHECKS_NETLISTS CHECKS_SPEF CHECKS_SDC CHECKS_MODE_SDC CHECKS_SRAM_SDC CHECKS_REPORT} {
  if {![info exists ::env($name)] || $::env($name) == ""} {
    fail "$name is not set"
  }
}

# CHECKS_SPEF holds the top's parasitics first, then INSTANCE=FILE for
# each partition copy.
set top_spef [lindex $::env(CHECKS_SPEF) 0]
set copies {}
foreach item [lrange $::env(CHECKS_SPEF) 1 end] {
  lappend copies [split $item =]
}
set inputs [concat $::env(CHECKS_LIBS) $::env(CHECKS_NETLISTS) $top_spef $::env(CHECKS_SDC) $::env(CHECKS_MODE_SDC) \
  $::env(CHECKS_SRAM_SDC)]
foreach copy $copies {
  lappend inputs [lindex $copy 1]
}
set missing {}
foreach path $inputs {
  if {![file exists $path]} {
    lappend missing $path
  }
}
if {[llength $missing] > 0} {
  fail "no routed layout to time yet, missing [join [lsort -unique $missing] {, }]"
}

# design
foreach path $::env(CHECKS_LIBS) {
  read_liberty $path
}
foreach path $::env(CHECKS_NETLISTS) {
  read_verilog $path
}
link_design $::env(CHECKS_TOP)

# The SRAMs have a typical view only, so the partitions' constraints derate
# their cells by 10% each way (Constraints document, Derates). The factors
# are read from the partitions' shared SDC and the SRAM cell of each
# partition from its mode SDC (CHECKS_SRAM_SDC: that file first, then the
# mode SDCs), so that flat, the SRAM cells inside every copy get the same
# derate, where the top's SDC gives them the 5% of other cells. Each named
# SRAM cell must have instances in the linked design.
set sram_sdcs $::env(CHECKS_SRAM_SDC)
set sdc_file [open [lindex $sram_sdcs 0]]
set sdc_text [read $sdc_file]
close $sdc_file
set sram_derates {}
foreach edge {early late} {
  if {![regexp "set_timing_derate -$edge (\[0-9.\]+) -cell_delay \\\[get_lib_cells \\*/\\\$sram_cell\\\]" \
          $sdc_text -> factor]} {
    fail "no $edge derate of the SRAM cells in [lindex $sram_sdcs 0]"
  }
  dict set sram_derates $edge $factor
}
set sram_cells {}
foreach path [lrange $sram_sdcs 1 end] {
  set sdc_file [open $path]
  set sdc_text [read $sdc_file]
  close $sdc_file
  if {![regexp {set sram_cell (\S+)} $sdc_text -> cell]} {
    fail "no SRAM cell named in $path"
  }
  set instances [get_cells -hierarchical -filter "ref_name == $cell" *]
  if {[llength $instances] == 0} {
    fail "the SRAM cell $cell that $path names has no instance in $::env(CHECKS_TOP)"
  }
  lappend sram_cells $cell [llength $instances]
}
if {[llength $sram_cells] == 0} {
  fail "no partition SDC names an SRAM cell"
}

# parasitics
read_spef $top_spef
foreach copy $copies {
  lassign $copy instance path
  read_spef -path $instance $path
}

# The sign-off writes its effective SDC in ns and fF. It names the reference
# pins, so no clock arrival is asked for while it is read, and the
# parasitics need not be read again after its loads.
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $::env(CHECKS_SDC)
set_cmd_units -time ps -capacitance fF
set_propagated_clock [all_clocks]
foreach {cell count} $sram_cells {
  foreach edge {early late} {
    set_timing_derate -$edge [dict get $sram_derates $edge] -cell_delay [get_lib_cells */$cell]
  }
  puts "flat $mode $corner: $count cells of $cell derated [dict get $sram_derates early] early,\
    [dict get $sram_derates late] late"
}
# core_clk's period must read as the mode's own SDC sets it (ps), or the
# effective SDC was read in the wrong units
set sdc_file [open $::env(CHECKS_MODE_SDC)]
set sdc_text [read $sdc_file]
close $sdc_file
if {![regexp {create_clock -name core_clk -period ([0-9.]+)} $sdc_text -> intended]} {
  fail "no period of core_clk in $::env(CHECKS_MODE_SDC)"
}
set period [get_property [get_clocks core_clk] period]
if {abs($period - $intended) > 0.01} {
  fail "core_clk reads a period of $period ps from $::env(CHECKS_SDC), where $::env(CHECKS_MODE_SDC) sets $intended ps: the units were not read as the sign-off writes them"
}

# Each partition's own functional SDC holds the SE pins of its scan flops at
# 0 and cuts their SI setup (see the Constraints document, Scan flops in
# functional mode). The top's SDC reaches only the top's own flops, so flat,
# the same is set here for every scan flop of every level.
if {$mode == "func"} {
  set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*" *]
  if {[llength $scan_flops] == 0} {
    puts "FAIL: flat $mode $corner: no scan flops found"
    exit 1
  }
  set_case_analysis 0 [get_pins -of_objects $scan_flops -filter "name == SE"]
  set_false_path -setup -to [get_pins -of_objects $scan_flops -filter "name == SI"]
  puts "flat $mode $corner: functional scan constraints set on [llength $scan_flops] scan flops of every level"
}

# report
report_checks -path_delay max -group_path_count 10 > $::env(CHECKS_REPORT)
report_checks -path_delay min -group_path_count 10 >> $::env(CHECKS_REPORT)
report_clock_latency >> $::env(CHECKS_REPORT)

set failures 0
foreach {check option} {setup -max hold -min} {
  set worst [worst_slack $option]
  set total [total_negative_slack $option]
  if {$worst == "" || [string is double -strict $worst] == 0} {
    puts "FAIL: flat $mode $corner: no $check slack was found"
    incr failures
    continue
  }
  set verdict [expr {$worst < 0 ? "FAIL" : "PASS"}]
  incr failures [expr {$worst < 0}]
  puts [format "%s: flat %s %s: worst %s slack %.1f ps, total negative %.1f ps" $verdict $mode $corner $check $worst $total]
}
exit [expr {$failures > 0}]
