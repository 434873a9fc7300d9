# Synthesis of one level at the slow corner
# gatesyn tools/synth.tcl LEVEL OUT_DIR [NAME=VALUE ..]
# Libraries, barred cells, sources and thread count come from tools/synth.mk.

lassign $argv level out_dir
set parameters [lrange $argv 2 end]

set_thread_count $::env(SYNTH_THREADS)

# libraries, SRAMs last
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}

# Only flip-flops with a scan twin may be chosen, since the flow swaps every
# flop for its scan cell after the floorplan.
set_dont_use $::env(SYNTH_DONT_USE)

# sources
set rtl_options [list -top $level]
foreach box $::env(SYNTH_BLACKBOXES) {
    lappend rtl_options -blackbox $box
}
foreach parameter $parameters {
    lappend rtl_options -parameter $parameter
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_RTL)

# registers
# Keep every register of the RTL under its own name and polarity, so the
# netlist can be matched to the RTL register by register.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# constraints
read_sdc -read_dir /opt/signoff constraints/$level.func.sdc

# The kit cells behind the clock-gate and clock-mux wrappers (all named u_cell)
# stay as written, also where a gate's enable looks constant.
set_dont_touch [get_cells *u_cell]

# Aim at 92% of the period. At 100% the timer, with derates and ideal clocks,
# found paths up to 70 ps late that the estimate called met.
set_layout_estimate -figures {aim 0.92}

synthesize -stages $out_dir/stages

# reports
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_self_check > $out_dir/self_check.txt

# cell count and threshold-voltage shares
set total 0
set flops 0
set shares [dict create]
foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    if {![regexp {_ASAP7_75t_([A-Z]+)$} $ref -> vt]} continue
    incr total
    dict incr shares $vt
    if {[string match DFF* $ref]} {
        incr flops
    }
}
set report [open $out_dir/vt_share.txt w]
puts $report "cells $total, flip-flops $flops"
dict for {vt count} $shares {
    puts $report [format "%-4s %7d %6.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
close $report

write_netlist $out_dir/$level.v
