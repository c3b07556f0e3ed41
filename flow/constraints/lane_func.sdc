# Compass-WFE lane, functional mode (ps, fF)

# clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test controls
# With WFE_SCAN_FREE=1 in the environment, scan_en is left free for the flow,
# so that the shift paths get hold repair at the functional clock.
set scan_free [expr {[info exists ::env(WFE_SCAN_FREE)] && $::env(WFE_SCAN_FREE) eq "1"}]
if {!$scan_free} {
  # Functional operation holds scan shift off, so every scan mux takes its data input.
  set_case_analysis 0 [get_ports scan_en]
}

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

# Partition budgets from the lane's mean clock arrival. Each is the block's
# budget plus the top's wire and port buffer (20 ps), the offset between the
# top's registers and the lane's (20 ps) and 5% OCV on the top tree's part of
# the clock (10 ps). The specification derives them ("Partition budgets").
source /opt/signoff/sdc.tcl
set lane_clock [at_mean_arrival clk]

# north edge, rows from the block's north pins
set north_in [get_ports {in_valid in_key* in_value* in_index* in_flags*}]
set north_out [get_ports in_ready]
set_input_delay {*}$lane_clock -max 450 $north_in
set_input_delay {*}$lane_clock -min 0 $north_in
set_output_delay {*}$lane_clock -max 450 $north_out
set_output_delay {*}$lane_clock -min 0 $north_out

# south edge, results to the block's south pins
set south_in [get_ports out_ready]
set south_out [get_ports {out_valid out_index* out_agg* out_offset_value* out_flags*}]
set_input_delay {*}$lane_clock -max 500 $south_in
set_input_delay {*}$lane_clock -min 0 $south_in
set_output_delay {*}$lane_clock -max 500 $south_out
set_output_delay {*}$lane_clock -min 0 $south_out

# Configuration hop: the register of the lane to the west (or the west end's
# copy) launches, and this lane's hop register captures. Each side keeps
# 500 ps, the setup uncertainty comes once, and 81 ps cover the gap between
# the lanes, so the outside is 1111 - 30 - 500 = 581 ps.
set cfg_in [get_ports {cfg_in_valid cfg_in_data*}]
set cfg_out [get_ports {cfg_out_valid cfg_out_data*}]
set_input_delay {*}$lane_clock -max 581 $cfg_in
set_input_delay {*}$lane_clock -min 0 $cfg_in
set_output_delay {*}$lane_clock -max 581 $cfg_out
set_output_delay {*}$lane_clock -min 0 $cfg_out

# Status levels and events run west in the top's channel to the status
# crossings, up to about 600 um, and the reset level comes back the same way
# from the west end's synchroniser. The top's wire gets 650 ps of the cycle.
set status_out [get_ports {busy loaded ev_wide ev_index_error ev_overflow}]
set_output_delay {*}$lane_clock -max 650 $status_out
set_output_delay {*}$lane_clock -min 0 $status_out
set_input_delay {*}$lane_clock -max 650 [get_ports rst]
set_input_delay {*}$lane_clock -min 0 [get_ports rst]

# scan chains
# Nothing outside reads the chains in functional operation, and the block
# gives its scan ports a nominal 100 ps outside. Lane 0's chain ends reach the
# east edge over about 740 um of the top's channel, which took 660 ps at SS in
# top-3, so the lane keeps 800 ps of the cycle outside.
set_input_delay {*}$lane_clock -max 800 [get_ports scan_in*]
set_input_delay {*}$lane_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$lane_clock -max 800 [get_ports scan_out*]
set_output_delay {*}$lane_clock -min 0 [get_ports scan_out*]

# free scan enable, flow only
if {$scan_free} {
  set_input_delay {*}$lane_clock 0 [get_ports scan_en]
  # scan_en changes only while the clock is stopped. It gets one shift period
  # as a bound instead of a clock.
  set_max_delay -ignore_clock_latency 10000 -from [get_ports scan_en]
  # A static input, so hold is not checked on it.
  set_false_path -hold -from [get_ports scan_en]
}
