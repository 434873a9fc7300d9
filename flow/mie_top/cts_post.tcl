# After the top's clock tree: the levels' steps (flow/scripts/cts_post.tcl),
# with the table port's response registers moved up the tree
# (early_gates.tcl), a delay cell on the stem of each listed input
# (port_delays.tcl) and the timing repair of hold_repair.tcl in place of the
# stock one

set ::mie_top_flow [file dirname [file normalize [info script]]]
source [file join $::mie_top_flow hold_repair.tcl]

proc ::repair_timing_helper {args} {
  source [file join $::mie_top_flow early_gates.tcl]
  if {[info exists ::mie::unchain_crossbar] && $::mie::unchain_crossbar} {
    source [file join $::mie_top_flow unchain.tcl]
    # slew and load first: without its repeaters a hop's slew is judged
    # only there (sign-off read 352 ps against 320 on three stage 2 inputs
    # in run top-hold-14, where setup repair alone followed)
    estimate_parasitics -placement
    repair_design_helper
  }
  if {[info exists ::mie::port_delays]} {
    source [file join $::mie_top_flow port_delays.tcl]
  }
  estimate_parasitics -placement
  ::mie_read_sdc
  ::mie_repair_timing -placement
}

source [file join [file dirname [info script]] .. scripts cts_post.tcl]
