# Cells and macros over the core, against the 56% of the specification's "Floorplan" section
# Run through the flow (make check-utilization) with WFE_ODB naming the database.

set limit 56.0
set macros_expected 24

proc fail { message } {
  puts "FAIL utilization: $message"
  exit 1
}

# database
if { ![info exists ::env(WFE_ODB)] || $::env(WFE_ODB) eq "" } {
  fail "WFE_ODB names no database"
}
set odb $::env(WFE_ODB)
if { ![file isfile $odb] } {
  fail "no database [file tail $odb]"
}
if { [catch { read_db $odb } message] } {
  fail "[file tail $odb] not read ($message)"
}
set block [ord::get_db_block]
if { $block == "NULL" } {
  fail "[file tail $odb] holds no block"
}
set dbu [$block getDbUnitsPerMicron]

# areas by class
# Fill and decap only take up the space that is left, so they are reported
# apart and left out of the figure, as in the flow's own area report.
set cell_types {CORE CORE_TIEHIGH CORE_TIELOW CORE_WELLTAP CORE_ANTENNACELL
  ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT
  ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set counts [dict create cells 0 macros 0 fill 0]
set areas [dict create cells 0.0 macros 0.0 fill 0.0]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if { $type eq "BLOCK" } {
    set class macros
  } elseif { $type eq "CORE_SPACER" } {
    set class fill
  } elseif { $type in $cell_types } {
    set class cells
  } else {
    lappend unknown "[$inst getName] ([$master getName], class $type)"
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict incr counts $class
  dict set areas $class [expr {[dict get $areas $class] + $area}]
}

set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set core_area [expr {$core_width * $core_height}]

# figures
puts "utilization of [file tail $odb]"
foreach class {cells macros fill} label {"standard cells" "macros" "fill and decap"} {
  puts [format "  %-16s %8d %10.0f um2" $label [dict get $counts $class] [dict get $areas $class]]
}
puts [format "  %-16s %8s %10.0f um2 (%.2f by %.2f um)" "core" "" $core_area $core_width $core_height]

# verdict
if { [llength $unknown] > 0 } {
  fail "[llength $unknown] instances of no known class, first [lindex $unknown 0]"
}
if { [dict get $counts cells] == 0 } {
  fail "no standard cells in [file tail $odb]"
}
if { [dict get $counts macros] != $macros_expected } {
  fail "[dict get $counts macros] macros, expected $macros_expected"
}
if { $core_area <= 0.0 } {
  fail "[file tail $odb] has no core area"
}
set utilization [expr {100.0 * ([dict get $areas cells] + [dict get $areas macros]) / $core_area}]
if { $utilization > $limit } {
  puts [format "FAIL utilization %.1f%% is above the specification's limit of %.0f%%" \
    $utilization $limit]
  exit 1
}
puts [format "PASS utilization %.1f%%, limit %.0f%%" $utilization $limit]
exit 0
