# Cells and macros of both levels over the block's core, against the 50% and
# 56% of the specification's "Floorplan" section
# Run through the flow (make check-utilization) with WFE_LANE_ODB naming the
# lane's layout and WFE_TOP_ODB the top's. WFE_UTILIZATION_STAGE=freeze holds
# the figure to 50% +/- 1.5 as well, for the placed databases of the base
# outline.

set limit 56.0
set freeze_target 50.0
set freeze_tolerance 1.5
set lanes_expected 4
set lane_macros_expected 6

proc fail { message } {
  puts "FAIL utilization: $message"
  exit 1
}

# Each level goes into a database of its own, so both stay open.
proc open_level { variable } {
  if { ![info exists ::env($variable)] || $::env($variable) eq "" } {
    fail "$variable names no database"
  }
  set odb $::env($variable)
  if { ![file isfile $odb] } {
    fail "no database [file tail $odb]"
  }
  set db [odb::dbDatabase_create]
  if { [catch { odb::read_db $db $odb } message] } {
    fail "[file tail $odb] not read ($message)"
  }
  set chip [$db getChip]
  if { $chip == "NULL" || [$chip getBlock] == "NULL" } {
    fail "[file tail $odb] holds no block"
  }
  return [$chip getBlock]
}

# Fill and decap only take up the space that is left, so they are reported
# apart and left out of the figure, as in the flow's own area report.
set cell_types {CORE CORE_TIEHIGH CORE_TIELOW CORE_WELLTAP CORE_ANTENNACELL
  ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT
  ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
proc level_areas { block } {
  set dbu [$block getDbUnitsPerMicron]
  set counts [dict create cells 0 macros 0 fill 0]
  set areas [dict create cells 0.0 macros 0.0 fill 0.0]
  set lanes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if { $type eq "BLOCK" && [$master getName] eq "wfe_lane" } {
      lappend lanes [$inst getName]
      continue
    } elseif { $type eq "BLOCK" } {
      set class macros
    } elseif { $type eq "CORE_SPACER" } {
      set class fill
    } elseif { $type in $::cell_types } {
      set class cells
    } else {
      fail "[$inst getName] in [$block getName] is [$master getName], of no known class ($type)"
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict incr counts $class
    dict set areas $class [expr {[dict get $areas $class] + $area}]
  }
  return [dict create counts $counts areas $areas lanes $lanes]
}

proc report { label level } {
  foreach class {cells macros fill} name {"standard cells" "macros" "fill and decap"} {
    puts [format "  %-6s %-16s %8d %10.0f um2" $label $name [dict get $level counts $class] \
      [dict get $level areas $class]]
  }
}

# lane
set lane_block [open_level WFE_LANE_ODB]
if { [$lane_block getName] ne "wfe_lane" } {
  fail "[file tail $::env(WFE_LANE_ODB)] holds [$lane_block getName], not wfe_lane"
}
set lane [level_areas $lane_block]
set lane_area [expr {[dict get $lane areas cells] + [dict get $lane areas macros]}]
set lane_dbu [$lane_block getDbUnitsPerMicron]
set lane_core [$lane_block getCoreArea]
set lane_core_area [expr {double([$lane_core dx]) * [$lane_core dy] / $lane_dbu / $lane_dbu}]

# top
set top_block [open_level WFE_TOP_ODB]
if { [$top_block getName] ne "wfe" } {
  fail "[file tail $::env(WFE_TOP_ODB)] holds [$top_block getName], not wfe"
}
set top [level_areas $top_block]
set top_area [expr {[dict get $top areas cells] + [dict get $top areas macros]}]
set dbu [$top_block getDbUnitsPerMicron]
set core [$top_block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set core_area [expr {$core_width * $core_height}]

# figures
puts "utilization of [file tail $::env(WFE_TOP_ODB)] with [file tail $::env(WFE_LANE_ODB)] in each lane"
report lane $lane
report top $top
puts [format "  %-23s %8d %10.0f um2" "lanes in the top" [llength [dict get $top lanes]] \
  [expr {[llength [dict get $top lanes]] * $lane_area}]]
puts [format "  %-23s %8s %10.0f um2 (%.2f by %.2f um)" "block core" "" $core_area $core_width $core_height]
if { $lane_core_area > 0.0 } {
  puts [format "  one lane fills %.1f%% of its own core" [expr {100.0 * $lane_area / $lane_core_area}]]
}

# verdict
if { [dict get $lane counts cells] == 0 } {
  fail "no standard cells in the lane"
}
if { [dict get $lane counts macros] != $lane_macros_expected } {
  fail "[dict get $lane counts macros] macros in the lane, expected $lane_macros_expected"
}
if { [llength [dict get $top lanes]] != $lanes_expected } {
  fail "[llength [dict get $top lanes]] lanes in the top, expected $lanes_expected"
}
if { [dict get $top counts cells] == 0 } {
  fail "no standard cells in the top"
}
if { $core_area <= 0.0 } {
  fail "the top has no core area"
}
set utilization [expr {100.0 * ($lanes_expected * $lane_area + $top_area) / $core_area}]
if { $utilization > $limit } {
  puts [format "FAIL utilization %.1f%% is above the specification's limit of %.0f%%" \
    $utilization $limit]
  exit 1
}
set stage [expr {[info exists ::env(WFE_UTILIZATION_STAGE)] ? $::env(WFE_UTILIZATION_STAGE) : ""}]
if { $stage eq "freeze" } {
  if { abs($utilization - $freeze_target) > $freeze_tolerance } {
    puts [format "FAIL utilization %.1f%% is off the specification's %.0f%% at freeze by more than %.1f" \
      $utilization $freeze_target $freeze_tolerance]
    exit 1
  }
  puts [format "PASS utilization %.1f%%, target %.0f%% +/- %.1f at freeze, limit %.0f%%" \
    $utilization $freeze_target $freeze_tolerance $limit]
} elseif { $stage eq "" } {
  puts [format "PASS utilization %.1f%%, limit %.0f%%" $utilization $limit]
} else {
  fail "WFE_UTILIZATION_STAGE is $stage, not freeze"
}
exit 0
