# mie_top, functional mode as the layout flow reads it

source [file join [file dirname [info script]] mie_top.func.sdc]

# register port hold, padded for shift
# The flow repairs hold in functional mode alone. In shift the register
# domain runs on core_clk through the test clock mux, and its axi_ inputs
# are counted from core_clk's mean arrival, which comes before the mux and
# the register tree: they missed hold there by up to 38 ps in the top's
# first sign-off. Here they may arrive 60 ps before the reg_clk_out edge,
# so that hold repair gives them that much more delay. Sign-off reads the
# mode files without this line.
set_input_delay -clock reg_clk_out -min -60 [get_ports -filter "direction == input" axi_*]
