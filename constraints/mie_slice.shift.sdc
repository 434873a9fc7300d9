# mie_slice, scan shift mode

# core clock
set core_period 10000
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 300 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# scan on
# Shift mode holds scan_en high, so every scan flip-flop loads from its chain.
set_case_analysis 1 [get_ports scan_en]

set sram_cell fakeram7_64x256
source [file join [file dirname [info script]] partition.sdc]
