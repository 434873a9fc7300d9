# mie_top, functional mode as the layout flow reads it

source [file join [file dirname [info script]] mie_top.func.sdc]

# register port hold, padded for shift
# The flow repairs hold in functional mode alone. In shift the register
# domain runs on core_clk through the test clock mux, and its axi_ inputs
# are counted from core_clk's mean arrival, which comes before the mux and
# the register tree: they missed hold there by up to 38 ps in the top's
# first sign-off, and by 19 ps and 4 ps with 60 ps of padding (runs
# top-hold-14 and top-hold-17), where the register tree in shift came
# 81 ps after core_clk's reference pin at the fast corner. Here they may
# arrive 100 ps before the reg_clk_out edge, so that hold repair gives them
# that much more delay. Sign-off reads the mode files without this line.
set_input_delay -clock reg_clk_out -min -100 [get_ports -filter "direction == input" axi_*]

# scan chain 6 hold, padded for shift
# Chain 6 starts in the register domain, and its scan input is counted from
# reg_clk's mean arrival in functional mode but from core_clk's in shift,
# where the domain runs on core_clk through the mux and the register tree.
# With the routed repair keeping 10 ps in hand, sign-off found its first
# flop 2.4 ps short of hold in shift at the fast corner (run top-hold-6).
# Here it may arrive 100 ps early, as the axi_ inputs may.
set_input_delay {*}[at_mean_arrival reg_clk] -min -100 [get_ports {scan_in[6]}]
