# Before the top's timing repair after placement: a buffer at every port
# that lost its own, then the levels' step (flow/scripts/port_buffers.tcl),
# which holds the port buffers through repair
#
# The timing-driven placement's repair can take a port's buffer into a
# repeater of its own, and port_buffers.tcl holds only buffers: in run
# top-hold-11 an inverter took the place of xb_in_data[74]'s buffer, the
# repair after placement rebuilt it into an AND gate, and sign-off's
# electrical check found the port meeting logic. Each signal port's first
# cell (an input's only load, an output's driver) is held here where it is a
# buffer or an inverter (sign-off takes either); where it is logic, a buffer
# is put at the pin and port_buffers.tcl then holds it. Clock ports are left
# to the tree. Putting a buffer at every port whose first cell was an
# inverter (83 ports, run top-hold-16) moved the crossbar's output buffers
# and left four of them over the slew limit.

set block [ord::get_db_block]
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net == "NULL" || [$net getSigType] != "SIGNAL" || [string match scan_* [$bterm getName]]} {
    continue
  }
  set cells {}
  foreach iterm [$net getITerms] {
    if {([$bterm getIoType] == "INPUT" && [$iterm isInputSignal]) ||
        ([$bterm getIoType] == "OUTPUT" && [$iterm isOutputSignal])} {
      lappend cells $iterm
    }
  }
  # clocks are left to the tree, and the test ports that the SDC holds
  # constant to repair: a held buffer at test_mode left the clock mux's
  # input 360 ps of slew at sign-off (run top-hold-17)
  if {[llength $cells] == 0 || [llength [get_clocks -quiet [$bterm getName]]] > 0 ||
      [$bterm getName] in {test_mode scan_en}} {
    continue
  }
  # a buffer or an inverter that took the buffer's place is held as it is
  if {[llength $cells] == 1 && [regexp {^(BUF|INV)} [[[[lindex $cells 0] getInst] getMaster] getName]]} {
    [[lindex $cells 0] getInst] setDoNotTouch 1
    continue
  }
  if {[$bterm getIoType] == "INPUT"} {
    set loads {}
    foreach iterm $cells {
      lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set options [list -load_pins $loads -buffer_name input -net_name input_net]
  } else {
    set options [list -load_pins [get_ports [$bterm getName]] -buffer_name output -net_name output_net]
  }
  # at the pin, as the placement's port buffers stand
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  if {$found} {
    set units [$block getDbUnitsPerMicron]
    lappend options -location [list [expr {double($pin_x) / $units}] [expr {double($pin_y) / $units}]]
  }
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R {*}$options
  utl::info FLW 998 "[$bterm getName]: buffer put back"
  incr added
}
utl::info FLW 999 "$added ports given a buffer"

source [file join [file dirname [file normalize [info script]]] .. scripts port_buffers.tcl]

# The stock step repairs setup and hold together, here with ideal clocks
# before there is a tree. In run top-hold-18 it gave 390 hold cells, most
# of them to the axi_ inputs, which the routed repair judges on the real
# tree, so this step's call repairs setup alone.
rename ::repair_timing ::mie_repair_timing_stock
proc ::repair_timing {args} {
  if {"-setup" ni $args && "-hold" ni $args && "-recover_power" ni $args} {
    set args [linsert $args 0 -setup]
  }
  ::mie_repair_timing_stock {*}$args
}
