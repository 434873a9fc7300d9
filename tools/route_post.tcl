# After detailed routing: timing repair on extracted wires, then the
# router's finishing pass on the markers that remain

# At global route the top's crossbar outputs missed by up to 22 ps (run
# top-grt-3), on 145 um of M7 from stage 2 to the north pins. The routed
# repair extracts the wires, resizes and buffers, and routes its changes.
# Sign-off of that layout found 24 inputs of the table port 1.8 ps short of
# hold at the fast corner, after three hold buffers each, and hold repair
# here kept 20 ps in hand. That miss came from the reference pin that the
# SDC carried from the clock tree stage. With the SDC read again on the
# extracted wires, sign-off's hold slack at the fast corner was at most 6.4
# ps under this repair's for every endpoint under 35 ps, and at most 0.9 ps
# under it for those under 25 ps (run top-hold-4, see the Floorplan
# document, Clock plan), so the repair keeps 10 ps in hand.
# The port budgets count from the mean clock arrival on the extracted
# wires, as at sign-off: the reference pin that the global route's SDC
# carried was chosen on that stage's estimate.
# Extraction refuses a layout with a short, so the finishing pass runs
# first as well (run top-hold-14 left one after detailed routing), and where
# a short remains the SDC is read again on the global route's estimate.
source [file join [file dirname [info script]] estimates.tcl]
set remaining [finish_route]
utl::info FLW 990 "$remaining router markers before the routed repair"
if {[catch {extract_parasitics -ext_model_file $::env(RCX_RULES)} message]} {
  utl::warn FLW 989 "No extraction before the routed repair ($message); the SDC is read on the global route's estimate"
  estimate_parasitics -global_routing
}
set ::clock_tree_built 1
source $::env(MIE_SDC_FILE)
set_propagated_clock [all_clocks]
repair_routed_timing -setup_margin 5 -hold_margin 10 \
  -extract_args "-ext_model_file $::env(RCX_RULES)"

# The top's first complete route ended with one M6 short and its V6 cut
# spacing at the north edge of u_slice3 (run top-route-2), and extraction
# refuses a layout with a short.
set remaining [finish_route]
utl::info FLW 991 "$remaining router markers after the finishing pass"
