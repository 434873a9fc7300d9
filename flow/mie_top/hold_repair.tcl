# Timing repair of the top after the clock tree and at global route
#
# Wires are estimated by the kit's extraction rules (tools/estimates.tcl),
# the file that sign-off extracts with: on the platform's average layer
# values the global route's estimate put the top's registers about 45 ps
# later at the fast corner than sign-off's extraction did (mean arrival 283
# ps against 239 ps on the release 1.0.1 layout), while the partitions'
# clock latency comes from their views, so it found hold misses on the paths
# from the partitions into the top's registers that sign-off does not see
# (u_version's tbl_req_ pins to the table port's request registers: 1 ps at
# global route, 31 ps at sign-off without their buffers).
#
# Each time the estimate changes, the SDC is read again, so that the port
# budgets count from the mean arrival on that estimate. The reference pin
# chosen after the clock tree had been kept to the end, and on the global
# route's estimate it lay 40 ps from the mean.
#
# Hold is repaired here only where MIE_HOLD_BEFORE_ROUTE is not 0. The top
# leaves it to the routed repair (tools/route_post.tcl): with hold repaired
# here at 0 ps in hand, the clock tree and global route stages added 1,804
# cells (run top-hold-8), and without it the layout had 1,537 hold cells
# against 2,113, with sign-off's hold slack at +7.1 ps (run top-hold-10).
# Where it runs, it may use the kit's delay cells (HB1xp67 to HB4xp67),
# which the flow's list bars for setup repair, where they were strung as
# repeaters.

source [file join [file dirname [file normalize [info script]]] .. .. tools estimates.tcl]

proc ::mie_read_sdc {} {
  set ::clock_tree_built 1
  source $::env(MIE_SDC_FILE)
  set_propagated_clock [all_clocks]
}

# Power recovery where MIE_RECOVER_POWER is set (percent of paths, as the
# stock flow's RECOVER_POWER, whose own step stops on a session with two
# corners): cells on paths with slack to spare are sized down or to a
# higher threshold, keeping MIE_RECOVER_SETUP_MARGIN ps of setup slack.
proc ::mie_recover_power {} {
  if {![info exists ::env(MIE_RECOVER_POWER)] || $::env(MIE_RECOVER_POWER) == 0} {
    return
  }
  repair_timing -recover_power $::env(MIE_RECOVER_POWER) -setup_margin $::env(MIE_RECOVER_SETUP_MARGIN) -verbose
}

proc ::mie_repair_timing {estimate} {
  set margins [list -setup_margin [expr {[info exists ::env(SETUP_SLACK_MARGIN)] ? $::env(SETUP_SLACK_MARGIN) : 0}] \
    -hold_margin $::env(HOLD_SLACK_MARGIN)]
  if {[info exists ::env(TNS_END_PERCENT)]} {
    lappend margins -repair_tns $::env(TNS_END_PERCENT)
  }
  estimate_parasitics $estimate
  ::mie_read_sdc
  repair_timing -setup {*}$margins -verbose
  if {[info exists ::env(MIE_HOLD_BEFORE_ROUTE)] && !$::env(MIE_HOLD_BEFORE_ROUTE)} {
    return
  }
  set delay_cells [get_lib_cells -quiet */HB*xp67_ASAP7_75t_*]
  unset_dont_use $delay_cells
  repair_timing -hold {*}$margins -verbose
  set_dont_use $::env(DONT_USE_CELLS)
}
