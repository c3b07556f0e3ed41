# Compass-WFE functional mode (ps, fF)

# clocks
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test controls
# With WFE_SCAN_FREE=1 in the environment, scan_en and test_mode are left free
# for the flow, so that the shift paths get hold repair at the functional clock.
set scan_free [expr {[info exists ::env(WFE_SCAN_FREE)] && $::env(WFE_SCAN_FREE) eq "1"}]
if {!$scan_free} {
  # Functional operation holds scan shift off, so every scan mux takes its data input.
  set_case_analysis 0 [get_ports scan_en]
  # Functional operation keeps the reset synchronisers in the reset path.
  set_case_analysis 0 [get_ports test_mode]
}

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

# budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# north edge, rows from the sort engine
set north_in [get_ports -filter {direction == input} in*]
set north_out [get_ports -filter {direction == output} in*]
set_input_delay {*}$core_outside -max 400 $north_in
set_input_delay {*}$core_outside -min 0 $north_in
set_output_delay {*}$core_outside -max 400 $north_out
set_output_delay {*}$core_outside -min 0 $north_out

# south edge, results to the result writer
set south_in [get_ports -filter {direction == input} out*]
set south_out [get_ports -filter {direction == output} out*]
set_input_delay {*}$core_outside -max 450 $south_in
set_input_delay {*}$core_outside -min 0 $south_in
set_output_delay {*}$core_outside -max 450 $south_out
set_output_delay {*}$core_outside -min 0 $south_out

# APB and interrupt
set apb_in [get_ports {psel penable pwrite paddr* pwdata*}]
set apb_out [get_ports {prdata* pready pslverr irq}]
set_input_delay {*}$apb_outside -max 5000 $apb_in
set_input_delay {*}$apb_outside -min 0 $apb_in
set_output_delay {*}$apb_outside -max 5000 $apb_out
set_output_delay {*}$apb_outside -min 0 $apb_out

# scan chains
# Nothing outside reads the chains in functional operation. A nominal 100 ps
# outside keeps their paths timed and leaves most of the cycle for the long wires
# between the east edge and the chain ends.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_outside -max 100 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 100 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$apb_outside -max 100 [get_ports {scan_in[8]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_outside -max 100 [get_ports {scan_out[8]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[8]}]

# free test controls, flow only
if {$scan_free} {
  set test_controls [get_ports {scan_en test_mode}]
  set_input_delay {*}$core_outside 0 $test_controls
  # scan_en and test_mode change only while the clocks are stopped, and they reach
  # both clock domains. They get one shift period as a bound instead of a clock.
  set_max_delay -ignore_clock_latency 10000 -from $test_controls
  # Static inputs, so hold is not checked on them.
  set_false_path -hold -from $test_controls
}

# resets
# rst_n and presetn are asynchronous. The zero input delays only give their paths
# a start, and the bounds below take the place of the setup check.
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$apb_outside 0 [get_ports presetn]

# rst_n enters the core reset synchroniser. Bounding its path to the first stage
# to one core cycle keeps the two-edge reset latency and the 4-cycle minimum
# length of the specification true at the port. Hold is not checked.
set_max_delay -ignore_clock_latency 1111 -from [get_ports rst_n] -to [get_cells u_core_reset/first_stage*]
set_false_path -hold -from [get_ports rst_n] -to [get_cells u_core_reset/first_stage*]

# presetn enters the APB reset synchroniser, bounded to one APB cycle for the
# same reason. Hold is not checked.
set_max_delay -ignore_clock_latency 10000 -from [get_ports presetn] -to [get_cells u_apb_reset/first_stage*]
set_false_path -hold -from [get_ports presetn] -to [get_cells u_apb_reset/first_stage*]

# crossings from pclk to clk
set core_sync [get_cells {u_cfg_cdc/u_toggle_sync/first_stage* u_status*/u_ack_sync/first_stage*}]
set core_held [get_cells u_cfg_cdc/cfg_data*]

# The configuration toggle and the status acknowledges enter two-flop
# synchronisers. Each path is bounded to one core cycle, and hold is not checked.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks pclk] -to $core_sync
set_false_path -hold -from [get_clocks pclk] -to $core_sync

# The configuration set is held stable while its toggle is in flight and is
# captured two core cycles after the toggle can first be sampled. A bound of one
# core cycle, equal to the toggle's, keeps it ahead of the toggle.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks pclk] -to $core_held
set_false_path -hold -from [get_clocks pclk] -to $core_held

# crossings from clk to pclk
set apb_sync [get_cells {u_cfg_cdc/u_ack_sync/first_stage* u_cfg_cdc/u_request_sync/first_stage* u_status*/u_toggle_sync/first_stage* u_status*/u_busy_sync/first_stage* u_status*/u_loaded_sync/first_stage*}]
set apb_held [get_cells {u_status*/set_wide* u_status*/set_index_error* u_status*/set_overflow*}]

# The configuration acknowledge and request, the status toggles and the busy
# and loaded levels enter two-flop synchronisers. Each path is bounded to one
# core cycle, the shorter period, and hold is not checked.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk] -to $apb_sync
set_false_path -hold -from [get_clocks clk] -to $apb_sync

# The event bits are held stable while their toggle is in flight and are taken
# two APB cycles after the toggle can first be sampled. A bound of one core
# cycle, equal to the toggle's, keeps them ahead of it.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk] -to $apb_held
set_false_path -hold -from [get_clocks clk] -to $apb_held
