# Compass-WFE scan shift mode (ps, fF)

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test controls
# Shift holds scan_en high, so every scan flop takes its chain input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronisers, so the reset ports reach the registers directly.
set_case_analysis 1 [get_ports test_mode]
# Shift holds both resets inactive. Through the test_mode bypass they would
# otherwise gate the ready and valid outputs within one shift cycle.
set_case_analysis 1 [get_ports rst_n]
# The APB reset is held inactive in shift for the same reason (pready).
set_case_analysis 1 [get_ports presetn]

# The reserved result flag bit is a constant 0 inside each lane, and the
# lane's timing model gives that pin no arc, so the port it drives would be
# an unconstrained endpoint.
set_case_analysis 0 [get_pins {u_lane0/out_flags[7] u_lane1/out_flags[7] u_lane2/out_flags[7] u_lane3/out_flags[7]}]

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
# The lanes are read as macros, and their timing views carry no slew limit
# at their pins, so the kit's 320 ps is set on the design: repair then
# buffers the long nets into the lanes, and sign-off judges the slew there.
# Without it, release-4's top reached 712 ps at FF at lane inputs (rst of
# u_lane3; 640 ps at scan_in[0] of u_lane1), which no repair had seen.
set_max_transition 320 [current_design]

# budgets from the mean clock arrival, half the shift period outside
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# lanes, reset, test controls and chains 0 to 7
set core_in [get_ports -filter {direction == input} {in* out* rst_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_out [get_ports -filter {direction == output} {in* out* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 5000 $core_in
set_input_delay {*}$core_outside -min 0 $core_in
set_output_delay {*}$core_outside -max 5000 $core_out
set_output_delay {*}$core_outside -min 0 $core_out

# APB, interrupt, reset and chain 8
set apb_in [get_ports {psel penable pwrite paddr* pwdata* presetn scan_in[8]}]
set apb_out [get_ports {prdata* pready pslverr irq scan_out[8]}]
set_input_delay {*}$apb_outside -max 5000 $apb_in
set_input_delay {*}$apb_outside -min 0 $apb_in
set_output_delay {*}$apb_outside -max 5000 $apb_out
set_output_delay {*}$apb_outside -min 0 $apb_out

# crossings
# No chain crosses between the clocks, since chain 8 alone runs on pclk. With
# scan_en held at 1 every scan flop takes its chain input, so the functional
# paths between the domains carry nothing in shift. Their hold would otherwise
# be judged against the core tree's full insertion delay.
set core_sync [get_cells {u_cfg_cdc/u_toggle_sync/first_stage* u_status*/u_ack_sync/first_stage*}]
set core_held [get_cells u_cfg_cdc/cfg_data*]
set apb_sync [get_cells {u_cfg_cdc/u_ack_sync/first_stage* u_cfg_cdc/u_request_sync/first_stage* u_status*/u_toggle_sync/first_stage* u_status*/u_busy_sync/first_stage* u_status*/u_loaded_sync/first_stage*}]
set apb_held [get_cells {u_status*/set_wide* u_status*/set_index_error* u_status*/set_overflow*}]
set_false_path -hold -from [get_clocks pclk] -to [concat $core_sync $core_held]
set_false_path -hold -from [get_clocks clk] -to [concat $apb_sync $apb_held]
