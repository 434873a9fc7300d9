# Loads, derates and port budgets of a partition, with core_period and sram_cell from the mode file

# electrical
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so it gets 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram_cell]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram_cell]

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Every data port has a flip-flop next to its pin on both sides of the
# boundary, so the outside gets half of the period each way.
set half_period [expr {$core_period / 2}]
set data_inputs [get_ports -filter "direction == input && name != core_clk && name !~ key* && name !~ cfg_*" *]
set_input_delay {*}$outside -max $half_period $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $half_period [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# key and cfg_ leave registers in the top but reach logic before the first
# flip-flop here, so the outside gets 30% of the period and the partition 70%.
set static_inputs [get_ports {key* cfg_*}]
set_input_delay {*}$outside -max [expr {$core_period * 3 / 10}] $static_inputs
set_input_delay {*}$outside -min 0 $static_inputs
