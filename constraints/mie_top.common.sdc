# Loads, drivers, derates and reset bounds of the top, in both modes

# electrical
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# resets
set reset_pins [get_ports {core_rst_n reg_rst_n xbar_rst_n}]
set first_stages [get_pins {u_clocks.u_core_reset_sync.stage1*/D u_clocks.u_register_reset_sync.stage1*/D
                            u_clocks.u_xbar_reset_sync.stage1*/D}]

# Each reset pin feeds only the first stage of a two-flop synchronizer in its
# own domain and may change at any time, so the wire from the pin to that
# stage is bounded instead of timed against a clock.
set_max_delay 1000 -ignore_clock_latency -from $reset_pins -to $first_stages
# The synchronizer takes any arrival time, so these wires have no hold check.
set_false_path -hold -from $reset_pins -to $first_stages

source /opt/signoff/sdc.tcl
