# mie_top, scan shift mode

# clocks
# Every clock port runs at 100 MHz in shift.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name xbar_clk -period 10000 [get_ports xbar_clk]

# forwarded register clock
# test_mode steers core_clk through the test clock mux to the register domain
# and to reg_clk_out.
create_generated_clock -name reg_clk_out -source [get_ports core_clk] -divide_by 1 [get_ports reg_clk_out]

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test controls
# Shift mode holds test_mode high, so the mux bypasses the divider.
set_case_analysis 1 [get_ports test_mode]
# scan_en is high too, so every scan flip-flop loads from its chain.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] mie_top.common.sdc]

# core domain: controller port, register port, chains 0 to 6 and test controls
# The register domain runs on core_clk in shift, so the axi_ ports and chain 6
# are timed with the core domain here.
set outside [at_mean_arrival core_clk]
set mc_inputs [get_ports -filter "direction == input" mc_*]
set mc_outputs [get_ports -filter "direction == output" mc_*]
set_input_delay {*}$outside -max 400 $mc_inputs
set_input_delay {*}$outside -min 0 $mc_inputs
set_output_delay {*}$outside -max 400 $mc_outputs
set_output_delay {*}$outside -min 0 $mc_outputs

set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$outside -max 1000 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 1000 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_en test_mode}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$outside -max 5000 $core_scan_in
set_input_delay {*}$outside -min 0 $core_scan_in
set_output_delay {*}$outside -max 5000 $core_scan_out
set_output_delay {*}$outside -min 0 $core_scan_out

# crossbar domain: crossbar stages and chain 7
set outside [at_mean_arrival xbar_clk]
set xb_inputs [get_ports -filter "direction == input" xb_*]
set xb_outputs [get_ports -filter "direction == output" xb_*]
set_input_delay {*}$outside -max 480 $xb_inputs
set_input_delay {*}$outside -min 0 $xb_inputs
set_output_delay {*}$outside -max 480 $xb_outputs
set_output_delay {*}$outside -min 0 $xb_outputs
set_input_delay {*}$outside -max 5000 [get_ports {scan_in[7]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$outside -max 5000 [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[7]}]
