# After the top's detailed routing: the routed repair of route_post.tcl,
# with hold repaired after setup, slew and load, with the kit's delay cells
# and with the layout's own hold margin (MIE_ROUTED_HOLD_MARGIN)
#
# The flow's cell list bars the delay cells (HB1xp67 to HB4xp67) because
# setup repair strung them as repeaters. With buffers alone the routed
# repair took 287 hold cells in run top-hold-18, several to an input bit,
# so each call of the routed repair runs twice: first without hold, then
# with the delay cells allowed, when setup has nothing left to buffer.
#
# The setup pass changes the clock tree and the wires, so the SDC is read
# again before hold, and the port budgets count from the mean clock arrival
# that hold repair sees. On the first pass's reference the controller
# port's request bits each took a second cell (494 endpoints to repair, 1,226
# hold cells in run top-hold-24; 140 and 883 with the SDC read again).
#
# The setup margin is the layout's own too (MIE_ROUTED_SETUP_MARGIN), and
# the hold pass keeps it.
rename ::repair_routed_timing ::mie_repair_routed_timing
proc ::repair_routed_timing {args} {
  foreach {option variable} {-hold_margin MIE_ROUTED_HOLD_MARGIN -setup_margin MIE_ROUTED_SETUP_MARGIN} {
    set index [lsearch -exact $args $option]
    if {$index >= 0 && [info exists ::env($variable)]} {
      lset args [expr {$index + 1}] $::env($variable)
    }
  }
  ::mie_repair_routed_timing {*}$args -skip_hold

  extract_parasitics -ext_model_file $::env(RCX_RULES)
  source $::env(MIE_SDC_FILE)
  set_propagated_clock [all_clocks]
  set delay_cells [get_lib_cells -quiet */HB*xp67_ASAP7_75t_*]
  unset_dont_use $delay_cells
  ::mie_repair_routed_timing {*}$args
  set_dont_use $delay_cells
}

source [file join [file dirname [file normalize [info script]]] route_post.tcl]
