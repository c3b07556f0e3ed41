# Flat timing of the block across both levels, one mode and corner a session,
# in OpenSTA (sta). scripts/flat_timing.tcl starts it with the flow's
# libraries for the corner in WFE_LIBRARIES.
#
# Under OpenROAD's hierarchical link (link_design -hier), the parasitics of
# a net that crosses a lane pin did not reach its driver: release-4's flat
# run left 2,217 drivers unannotated, the lanes' output buffers and the
# top's drivers of lane inputs among them, each timed with pin capacitance
# alone (0.4 fF where the top's wire to u_lane2/scan_in[0] holds 40.5 fF).
# OpenSTA joins the top's SPEF and each lane's across the pins.

proc fail { message } {
  puts "FAIL flat timing: $message"
  exit 1
}

set mode $::env(WFE_MODE)
set corner $::env(WFE_CORNER)


# views of one corner
foreach library $::env(WFE_LIBRARIES) {
  read_liberty $library
}

# The lane's netlist is read first, so that the top's instances link to its
# module and not to a black box. The hierarchy is kept, so that each lane's
# parasitics can be read at its instance.
read_verilog $::env(WFE_LANE_NETLIST)
read_verilog $::env(WFE_TOP_NETLIST)
if { [catch { link_design wfe } message] } {
  fail "the two netlists do not link ($message)"
}
set lanes {}
set lane_inputs {}
set lane_outputs {}
for { set lane 0 } { $lane < 4 } { incr lane } {
  set inst [get_cells -quiet u_lane$lane]
  if { [llength $inst] != 1 } {
    fail "no instance u_lane$lane in the top"
  }
  if { [get_property $inst ref_name] ne "wfe_lane" } {
    fail "u_lane$lane is [get_property $inst ref_name], not wfe_lane"
  }
  if { ![get_property $inst is_hierarchical] } {
    fail "u_lane$lane is a leaf cell, not the lane's netlist"
  }
  lappend lanes u_lane$lane
  lappend lane_inputs {*}[get_pins -of_objects $inst -filter "direction == input"]
  lappend lane_outputs {*}[get_pins -of_objects $inst -filter "direction == output"]
}

# Each level's own extraction. The lane's is read once for each instance,
# because every lane is the same layout.
sta::redirect_string_begin
read_spef $::env(WFE_TOP_SPEF)
foreach lane $lanes {
  read_spef -path $lane $::env(WFE_LANE_SPEF)
}
set spef_log [sta::redirect_string_end]
set spef_warnings [regexp -all -line {^\[WARNING} $spef_log]
if { $spef_warnings > 0 } {
  puts [join [lrange [split [string trim $spef_log] "\n"] 0 9] "\n"]
  fail "$spef_warnings warnings while reading the parasitics"
}

# Every driver that has a load must be annotated, with all of its loads.
# The tree's dummy loads and a lane output that the top leaves open drive
# nothing, and are passed over.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] "\n"]
set section ""
set unannotated {}
set partial 0
set idle 0
foreach line $annotation {
  if { [regexp {^Found (\d+) unannotated drivers} $line] } {
    set section none
  } elseif { [regexp {^Found (\d+) partially unannotated drivers} $line] } {
    set section partial
  } elseif { $section eq "none" && [regexp {^ (\S+)$} $line -> name] } {
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if { $net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] } {
      lappend unannotated $name
    } else {
      incr idle
    }
  } elseif { $section eq "partial" && [regexp {^ (\S+)$} $line] } {
    incr partial
  } elseif { [string trim $line] ne "" && ![regexp {^  \S+$} $line] } {
    fail "unread line of the annotation report: $line"
  }
}
if { $section ne "partial" } {
  fail "the annotation report has no section on partially annotated drivers"
}
if { [llength $unannotated] || $partial } {
  puts [join [lrange $unannotated 0 9] "\n"]
  fail "[llength $unannotated] drivers with loads have no parasitics and $partial lack some of their loads"
}
puts "flat timing: every loaded driver annotated ($idle drivers without loads)"

# The constraints' port budgets count from the mean clock arrival of the
# registers of both levels, which the sign-off helper measures only on a
# propagated clock. Read before the clocks were propagated, every budget
# counted from the ideal clock edge, 706 ps ahead of the registers at SS
# (flat timing of top-5).
set ::clock_tree_built 1
read_sdc $::env(WFE_SDC)
set_propagated_clock [all_clocks]
puts "flat timing: mode $mode, corner $corner, lanes [join $lanes {, }]"

# Every port's budget must have its reference register.
set written $::env(WFE_SDC_OUT)
write_sdc -no_timestamp $written
set stream [open $written]
set unreferenced {}
set port_delays 0
foreach line [split [read $stream] "\n"] {
  if { ![regexp {^set_(input|output)_delay .*-clock } $line] } continue
  incr port_delays
  if { ![string match "*-reference_pin *" $line] } {
    lappend unreferenced $line
  }
}
close $stream
if { $port_delays == 0 } {
  fail "no port budget in $::env(WFE_SDC)"
}
if { [llength $unreferenced] } {
  puts [join [lrange $unreferenced 0 4] "\n"]
  fail "[llength $unreferenced] of $port_delays port budgets count from the ideal clock edge"
}
puts "flat timing: $port_delays port budgets, each from a reference register"

# Every endpoint must be timed. In shift, OpenSTA passes no edge through a
# clock gate whose test enable is held at 1, so only the functional mode is
# held to this.
set problems {}
if { $mode eq "func" } {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set unconstrained [string trim [sta::redirect_string_end]]
  if { $unconstrained ne "" } {
    puts $unconstrained
    lappend problems "unconstrained endpoints"
  }
}

# Worst slack, overall and on the paths that cross between the levels.
# Setup is judged at the slow corner only, hold at both.
set checks [expr {$corner eq "slow" ? {max min} : {min}}]
puts [format "%-22s %6s %12s  %s" "paths" "check" "slack (ps)" "endpoint"]
foreach check $checks {
  foreach group {all "top to lane" "lane to top"} {
    switch $group {
      all { set through {} }
      "top to lane" { set through [list -through $lane_inputs] }
      "lane to top" { set through [list -through $lane_outputs] }
    }
    set ends [find_timing_paths -path_delay $check {*}$through -group_path_count 1 -sort_by_slack]
    if { [llength $ends] == 0 } {
      lappend problems "no $check path for $group"
      continue
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    set endpoint [get_full_name [get_property $end endpoint]]
    set label [expr {$check eq "max" ? "setup" : "hold"}]
    puts [format "%-22s %6s %12.1f  %s" $group $label $slack $endpoint]
    if { $slack < 0.0 } {
      lappend problems [format "%s %s slack %.1f ps at %s" $group $label $slack $endpoint]
    }
  }
}

# Slew at every pin against the kit's and the constraints' limits. Sign-off
# reads the lanes as macros at the top, whose pins have no limit in their
# timing views, and inside a lane from an ideal driver at each input.
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [string trim [sta::redirect_string_end]]
set slew_misses [regexp -all -line {\(VIOLATED\)} $slew_report]
if { $slew_misses } {
  puts [join [lrange [split $slew_report "\n"] 0 24] "\n"]
  lappend problems "slew over the limit at $slew_misses pins"
} else {
  puts "flat timing: no slew over the limit"
}

# worst paths for the record
foreach check $checks {
  report_checks -path_delay $check -group_path_count 1 -fields {slew cap fanout} -digits 1
}

if { [llength $problems] > 0 } {
  puts "FAIL flat timing $mode $corner"
  foreach problem $problems {
    puts "  $problem"
  }
  exit 1
}
puts "PASS flat timing $mode $corner"
exit 0
