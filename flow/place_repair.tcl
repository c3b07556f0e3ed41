# Setup repair on the legal placement, both corners loaded, then the reports

# The worst fifth of the failing endpoints only: at 400,000 cells a full TNS
# repair runs for hours, and the long paths are the RTL's to shorten.
estimate_parasitics -placement
if { $::env(WFE_PLACE_REPAIR) } {
  repair_timing -setup -repair_tns 20 -verbose
  detailed_placement
  utl::info FLW 900 "Placement violations after repair [check_placement -verbose]."
  estimate_parasitics -placement
} else {
  utl::warn FLW 902 "Setup repair after placement skipped (WFE_PLACE_REPAIR = 0)."
}

# reports
# A report that fails must not cost the repaired placement, so its error goes
# into the report file and the log.
set report [file join $::env(REPORTS_DIR) 3_place_timing.rpt]
if { [catch {
  report_tns > $report
  report_wns >> $report
  report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 \
    -format end >> $report
  report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 \
    -format short >> $report
  report_checks -path_delay max -group_path_count 5 -unique_paths_to_endpoint \
    -fields {fanout capacitance slew} -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
} message] } {
  utl::warn FLW 901 "placement timing report failed: $message"
  set out [open $report a]
  puts $out "REPORT FAILED: $message"
  close $out
}
puts "Placement timing in $report"
