# After the top's tree: the top registers brought to the lane registers,
# timing repair, reports

source [file join [file dirname [info script]] clock.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::wfe_delay_buffer BUFx4_ASAP7_75t_L

wfe_check_clock_pins
estimate_parasitics -placement

# lane clock pins, equal by the H
set lane_pins {}
for { set lane 0 } { $lane < 4 } { incr lane } {
  lappend lane_pins [get_pins u_lane$lane/clk]
}
foreach pin $lane_pins {
  utl::info FLW 241 [format "%s arrival %.1f ps" [get_full_name $pin] \
    [get_property $pin arrival_max_rise]]
}

# The pre-tree hook keeps the names of the tail's cells, since
# insert_buffer may number them.
set tail [$block findInst [lindex $::wfe_tail_cells end]]

# Whole tail to the lane registers
# The lanes' registers arrive their own tree's insertion after the lane's
# clock pin. WFE_LANE_INSERTION gives it at the slow corner, where the
# tail is balanced. The fast corner follows from the copied cells and is
# reported by the clock report.
set lane_insertion [lindex $::env(WFE_LANE_INSERTION) 0]
set target [expr {[get_property [lindex $lane_pins 0] arrival_max_rise] + $lane_insertion}]
wfe_balance [dict create clk_tail [wfe_branch $tail $target]]

# The free groups (synchronisers, the reset stage, the lockup latch) hang on
# buffers at the tail's end with no tree below them, so they come ahead of
# the gated registers. The block's port budgets count from these registers,
# and in top-2 sign-off took a synchroniser of a free group as the reference,
# ahead of the lane registers, so hold at the lane inputs missed by 40.6 ps.
# Each group is delayed to the lane registers' arrival.
set branches {}
foreach inst [$block getInsts] {
  if { [string match clk_free_* [$inst getName]] } {
    dict set branches [$inst getName] [wfe_branch $inst $target]
  }
}
wfe_balance $branches

set head [$block findInst [lindex $::wfe_tail_cells 0]]
set top_pins [concat {*}[dict values [wfe_leaves [[$head findITerm Y] getNet] 1]]]
utl::info FLW 242 [format "top clk registers %d, mean arrival %.1f ps, lane registers about %.1f ps (slow)" \
  [llength $top_pins] [wfe_mean_arrival $top_pins] $target]

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
global_connect

# The port budgets count from the mean clock arrival at the registers, which
# exists only now, so the constraints are read again with the tree in place.
set ::clock_tree_built 1
read_sdc $::env(WFE_CTS_SDC)
estimate_parasitics -placement

puts "Timing with the tree, before repair"
report_worst_slack -max
report_worst_slack -min
report_tns
orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb

# setup first, then hold at both corners with the flow's margin
if { $::env(WFE_CTS_SETUP_REPAIR) } {
  repair_timing_helper -setup
}
if { $::env(WFE_CTS_HOLD_REPAIR) } {
  repair_timing_helper -hold
}
detailed_placement
utl::info FLW 220 "Placement violations after the tree [check_placement -verbose]."
global_connect
estimate_parasitics -placement

# reports
set report [file join $::env(REPORTS_DIR) 4_cts_timing.rpt]
if { [catch {
  report_clock_skew > $report
  report_tns >> $report
  report_wns >> $report
  report_worst_slack -min >> $report
  foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 20 \
      -endpoint_path_count 1 -format end >> $report
    report_checks -path_delay min -corner $corner -group_path_count 20 \
      -endpoint_path_count 1 -format end >> $report
  }
  report_checks -path_delay max -fields {slew capacitance} -digits 1 >> $report
  report_checks -path_delay min -fields {slew capacitance} -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
} message] } {
  utl::warn FLW 221 "clock tree timing report failed: $message"
  set out [open $report a]
  puts $out "REPORT FAILED: $message"
  close $out
}
puts "Clock tree timing in $report"
