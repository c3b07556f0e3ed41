# After the tree: macro clock pins, free branches, timing repair, reports

source [file join [file dirname [info script]] cts_balance.tcl]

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

# Each repair below runs for hours at this size, so the tree is kept as it is
# built, for repair trials (scripts/repair_trial.tcl) and for a restart.
orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb

# Setup on the worst fifth of the failing endpoints, as in placement, then
# hold at both corners. Either repair can be left to the routed ECO
# (WFE_CTS_SETUP_REPAIR=0, WFE_CTS_HOLD_REPAIR=0), because at this size each
# runs for more than an hour.
if { $::env(WFE_CTS_SETUP_REPAIR) } {
  repair_timing_helper -setup -repair_tns 20
}
# In place-7 hold repair took the total from -43.1 ns to -0.44 ns in about
# 2,400 of its iterations and then added a buffer an iteration, with the total
# unchanged, on endpoints it could not mend. -max_iterations did not stop it,
# so a run that needs the tree soon leaves hold to the routed ECO.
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
    report_checks -path_delay min -corner $corner -fields {slew capacitance} \
      -digits 1 >> $report
  }
  report_checks -path_delay max -fields {slew capacitance} -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
} message] } {
  utl::warn FLW 221 "clock tree timing report failed: $message"
  set out [open $report a]
  puts $out "REPORT FAILED: $message"
  close $out
}
puts "Clock tree timing in $report"
