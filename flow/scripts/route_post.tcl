# After detailed routing: mend the markers that the router's rounds left

# The top's first complete route ended with one M6 short and its V6 cut
# spacing at the north edge of u_slice3 (run top-route-2), and extraction
# refuses a layout with a short. The router's own finishing pass works on
# the routed wires and leaves the rest as it is.
set remaining [finish_route]
utl::info FLW 991 "$remaining router markers after the finishing pass"
