# Before the top's global route: its repair reads the SDC again on the
# global route's estimate (hold_repair.tcl)

source [file join [file dirname [file normalize [info script]]] hold_repair.tcl]

proc ::repair_timing_helper {args} {
  ::mie_repair_timing -global_routing
  ::mie_recover_power
}
