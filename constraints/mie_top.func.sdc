# mie_top, functional mode

# core clock
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# register clock
set reg_clk_pin [get_pins u_clocks.u_clock_mux.u_cell/Y]

# The divider flop feeds the test clock mux, and reg_clk is created on the mux
# output, one gate after the flop, because the tree builder crashes on a
# generated clock at a divider's own output.
create_generated_clock -name reg_clk -source [get_ports core_clk] -divide_by 2 $reg_clk_pin
set_clock_uncertainty -setup 60 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# forwarded register clock
# reg_clk leaves the block on reg_clk_out, and the axi_ ports are timed at the
# pin against this copy of it.
create_generated_clock -name reg_clk_out -source $reg_clk_pin -master_clock reg_clk -divide_by 1 [get_ports reg_clk_out]
set_clock_uncertainty -setup 60 [get_clocks reg_clk_out]
set_clock_uncertainty -hold 8 [get_clocks reg_clk_out]

# crossbar clock
create_clock -name xbar_clk -period 909 [get_ports xbar_clk]
set_clock_uncertainty -setup 27.3 [get_clocks xbar_clk]
set_clock_uncertainty -hold 8 [get_clocks xbar_clk]

# test controls
# Functional mode holds test_mode low, so the mux passes the divider.
set_case_analysis 0 [get_ports test_mode]
# scan_en is low too, so every flip-flop loads its functional data.
set_case_analysis 0 [get_ports scan_en]
source [file join [file dirname [info script]] scan_func.sdc]
# A partition's scan_in pin reaches only the SI pin of its chain's first
# flop, whose setup the partition's own func constraints cut. Its timing view
# keeps the arc, so the cut is repeated here.
set_false_path -setup -to [get_pins {u_slice0/scan_in u_slice1/scan_in u_slice2/scan_in u_slice3/scan_in u_version/scan_in}]

source [file join [file dirname [info script]] mie_top.common.sdc]

# controller port, east edge
set outside [at_mean_arrival core_clk]
set mc_inputs [get_ports -filter "direction == input" mc_*]
set mc_outputs [get_ports -filter "direction == output" mc_*]
set_input_delay {*}$outside -max 400 $mc_inputs
set_input_delay {*}$outside -min 0 $mc_inputs
set_output_delay {*}$outside -max 400 $mc_outputs
set_output_delay {*}$outside -min 0 $mc_outputs

# chains 0 to 5 leave in the core domain
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_input_delay {*}$outside -max 500 $core_scan_in
set_input_delay {*}$outside -min 0 $core_scan_in
set_output_delay {*}$outside -max 500 $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out

# crossbar stages, south and north edges
set outside [at_mean_arrival xbar_clk]
set xb_inputs [get_ports -filter "direction == input" xb_*]
set xb_outputs [get_ports -filter "direction == output" xb_*]
set_input_delay {*}$outside -max 480 $xb_inputs
set_input_delay {*}$outside -min 0 $xb_inputs
set_output_delay {*}$outside -max 480 $xb_outputs
set_output_delay {*}$outside -min 0 $xb_outputs

# chain 7 is in the crossbar domain
set_input_delay {*}$outside -max 455 [get_ports {scan_in[7]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$outside -max 455 [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[7]}]

# register port, west edge, at the pin of reg_clk_out
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay -clock reg_clk_out -max 1000 $axi_inputs
set_input_delay -clock reg_clk_out -min 0 $axi_inputs
set_output_delay -clock reg_clk_out -max 1000 $axi_outputs
set_output_delay -clock reg_clk_out -min 0 $axi_outputs

# chain 6 is in the register domain
set outside [at_mean_arrival reg_clk]
set_input_delay {*}$outside -max 1000 [get_ports {scan_in[6]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[6]}]
set_output_delay {*}$outside -max 1000 [get_ports {scan_out[6]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[6]}]
