# After detailed routing: timing repair on extracted wires, then the
# router's finishing pass on the markers that remain

# At global route the top's crossbar outputs missed by up to 22 ps (run
# top-grt-3), on 145 um of M7 from stage 2 to the north pins. The routed
# repair extracts the wires, resizes and buffers, and routes its changes.
# Sign-off of that layout found 24 inputs of the table port 1.8 ps short of
# hold at the fast corner, after three hold buffers each, so hold repair
# here keeps 20 ps in hand.
set_propagated_clock [all_clocks]
repair_routed_timing -setup_margin 5 -hold_margin 20 \
  -extract_args "-ext_model_file $::env(RCX_RULES)"

# The top's first complete route ended with one M6 short and its V6 cut
# spacing at the north edge of u_slice3 (run top-route-2), and extraction
# refuses a layout with a short.
set remaining [finish_route]
utl::info FLW 991 "$remaining router markers after the finishing pass"
