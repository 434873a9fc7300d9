# Scan flops in functional mode, sourced by the func file of every level

# The flow swaps in the scan flops after the floorplan, so synthesis and the
# early checks of a synthesized netlist find none and skip these lines.
set scan_flops [get_cells -quiet -filter "ref_name =~ SDFH*" *]
if {[llength $scan_flops] > 0} {
  # Every scan flop's SE pin is held at 0 where it stands, not only at the
  # scan_en port, so the case holds behind any buffer tree on that net.
  set_case_analysis 0 [get_pins -of_objects $scan_flops -filter "name == SE"]

  # With SE at 0 the flop's input mux passes D, and SI is never captured.
  # The kit's SI setup check has an arc without a condition on SE, which the
  # case above leaves on, so it is cut here. The shift mode times SI. The hold
  # check stays, so that the flow, which repairs with this file, pads the
  # chains' short hops for shift as well.
  set_false_path -setup -to [get_pins -of_objects $scan_flops -filter "name == SI"]
}
