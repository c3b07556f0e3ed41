# Clock offset between the top's own clk registers and the lane registers, one corner
# Run through the flow (make clock-offset) with WFE_ODB and WFE_CORNER set.

if { ![file isfile $::env(WFE_ODB)] } {
  error "WFE_ODB: no file $::env(WFE_ODB)"
}
set corner $::env(WFE_CORNER)
switch $corner {
  slow {
    set libraries $::env(SLOW_LIB_FILES)
    set insertion [lindex $::env(WFE_LANE_INSERTION) 0]
  }
  fast {
    set libraries $::env(FAST_LIB_FILES)
    set insertion [lindex $::env(WFE_LANE_INSERTION) 1]
  }
  default { error "corner $corner is neither slow nor fast" }
}

read_db $::env(WFE_ODB)
define_corners $corner
foreach library $libraries {
  read_liberty -corner $corner $library
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
set ::env(WFE_SCAN_FREE) 0
read_sdc $::env(WFE_CTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [info script]] .. flow scan.tcl]

# top registers on clk, the lockup latch among them
set arrivals {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![regexp {^(SDFH|DLL)} [[$inst getMaster] getName]] } continue
  if { [clock_source [$inst findITerm CLK]] ne "clk" } continue
  lappend arrivals [get_property [get_pins [[$inst findITerm CLK] getName]] arrival_max_rise]
}
if { ![llength $arrivals] } {
  error "no top registers on clk"
}
set top_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

# The lane registers arrive the lane's own insertion after its clock pin.
set pins {}
for { set lane 0 } { $lane < 4 } { incr lane } {
  lappend pins [get_property [get_pins u_lane$lane/clk] arrival_max_rise]
}
set lane_mean [expr {[tcl::mathop::+ {*}$pins] / 4.0 + $insertion}]
set offset [expr {$top_mean - $lane_mean}]

puts [format "%s: %d top registers at %.1f ps (%.1f to %.1f), lane clock pins %s ps, lane registers %.1f ps" \
  $corner [llength $arrivals] $top_mean [tcl::mathfunc::min {*}$arrivals] \
  [tcl::mathfunc::max {*}$arrivals] [lmap pin $pins { format %.1f $pin }] $lane_mean]
# port skew bound: 5% of the period
if { abs($offset) > 55.55 } {
  puts [format "FAIL offset %.1f ps at %s, bound 55.6 ps" $offset $corner]
  exit 1
}
puts [format "PASS offset %.1f ps at %s (aim 20 ps, bound 55.6 ps)" $offset $corner]
