# Flat timing of the block across both levels, one mode and corner a session
# Run through the flow (make flat-timing) with WFE_TOP_NETLIST, WFE_LANE_NETLIST,
# WFE_TOP_SPEF, WFE_LANE_SPEF, WFE_SDC, WFE_MODE and WFE_CORNER set. This
# checks the settings and picks the corner's libraries from the flow;
# scripts/flat_timing_sta.tcl times the block in OpenSTA.

proc fail { message } {
  puts "FAIL flat timing: $message"
  exit 1
}

foreach variable {WFE_TOP_NETLIST WFE_LANE_NETLIST WFE_TOP_SPEF WFE_LANE_SPEF WFE_SDC WFE_SDC_OUT WFE_MODE WFE_CORNER} {
  if { ![info exists ::env($variable)] || $::env($variable) eq "" } {
    fail "$variable is not set"
  }
}
foreach variable {WFE_TOP_NETLIST WFE_LANE_NETLIST WFE_TOP_SPEF WFE_LANE_SPEF WFE_SDC} {
  if { ![file isfile $::env($variable)] } {
    fail "no file $::env($variable) ($variable)"
  }
}
set mode $::env(WFE_MODE)
set corner $::env(WFE_CORNER)
switch $corner {
  slow { set libraries $::env(SLOW_LIB_FILES) }
  fast { set libraries $::env(FAST_LIB_FILES) }
  default { fail "corner $corner is neither slow nor fast" }
}
if { $mode ni {func shift} } {
  fail "mode $mode is neither func nor shift"
}

# The timing itself runs in OpenSTA, on the flow's libraries for the corner
# without the lane's timing model, which would stand in for its netlist.
set lane_models [lsearch -all -inline -glob $libraries */wfe_lane_*.lib]
if { [llength $lane_models] != 1 } {
  fail "[llength $lane_models] lane timing models among the libraries, not 1"
}
set ::env(WFE_LIBRARIES) [lsearch -all -inline -not -glob $libraries */wfe_lane_*.lib]
set script [file join [file dirname [info script]] flat_timing_sta.tcl]
if { [catch { exec sta -no_init -no_splash -threads $::env(NUM_CORES) -exit $script >@ stdout 2>@ stderr } message options] } {
  set code [lindex [dict get $options -errorcode] end]
  if { [lindex [dict get $options -errorcode] 0] ne "CHILDSTATUS" } {
    fail "sta did not run ($message)"
  }
  exit $code
}
exit 0
