# mie_slice, functional mode

# core clock
set core_period 1000
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# scan off
# Functional mode holds scan_en low, so every flip-flop loads its functional data.
set_case_analysis 0 [get_ports scan_en]
source [file join [file dirname [info script]] scan_func.sdc]

set sram_cell fakeram7_64x256
source [file join [file dirname [info script]] partition.sdc]
