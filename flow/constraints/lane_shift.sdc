# Compass-WFE lane, scan shift mode (ps, fF)

# clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test controls
# Shift holds scan_en high, so every scan flop takes its chain input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# The top holds its reset level inactive in shift (test_mode bypasses the
# synchroniser and rst_n is held high), so the lane's reset pin is 0.
set_case_analysis 0 [get_ports rst]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so they carry 10% instead of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]
# The delay buffer has a typical view only, so it carries 10% instead of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# every port but the clock and the held controls, half the shift period outside
source /opt/signoff/sdc.tcl
set lane_clock [at_mean_arrival clk]
set lane_in [get_ports -filter {direction == input} {in_* out_* cfg_in_* scan_in*}]
set lane_out [get_ports -filter {direction == output} {in_* out_* cfg_out_* scan_out* busy loaded ev_*}]
set_input_delay {*}$lane_clock -max 5000 $lane_in
set_input_delay {*}$lane_clock -min 0 $lane_in
set_output_delay {*}$lane_clock -max 5000 $lane_out
set_output_delay {*}$lane_clock -min 0 $lane_out
