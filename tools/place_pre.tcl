# Before global placement: the repair's settings, then the routing layers
# of the long bus nets

# The repair's noise cures sharpen the edges of every net into or over a
# hardened block, which no limit of the sign-off asks for: at the top they
# added 8,131 buffers at global route (run top-route-4).
set_signoff_parts -noise_cures 0

source [file join [file dirname [info script]] net_layers.tcl]
