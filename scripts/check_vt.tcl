# SLVT share of the standard cells of both levels against the specification's
# limit of 32%. Run through the flow (make check-vt) with WFE_LANE_ODB naming
# the lane's layout and WFE_TOP_ODB the top's, whose four lanes count as four
# copies of the lane's cells.

set slvt_limit 32.0
set lanes_expected 4

proc fail { message } {
  puts "FAIL SLVT share: $message"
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

# Taps, fill and decap hold no logic, so they are counted apart and left out
# of the judged share. Mostly at LVT or RVT, they would dilute it.
set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL
  ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT
  ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set logic_types {CORE CORE_TIEHIGH CORE_TIELOW}

# count and area by class and Vt, the lane's four times
set problems {}
set counts [dict create]
set areas [dict create]
foreach class {logic physical} {
  foreach vt {L R SL} {
    dict set counts $class $vt 0
    dict set areas $class $vt 0.0
  }
}
set lane_block [open_level WFE_LANE_ODB]
set top_block [open_level WFE_TOP_ODB]
if { [$lane_block getName] ne "wfe_lane" } {
  fail "[file tail $::env(WFE_LANE_ODB)] holds [$lane_block getName], not wfe_lane"
}
if { [$top_block getName] ne "wfe" } {
  fail "[file tail $::env(WFE_TOP_ODB)] holds [$top_block getName], not wfe"
}
set lanes 0
foreach inst [$top_block getInsts] {
  if { [[$inst getMaster] getName] eq "wfe_lane" } {
    incr lanes
  }
}
if { $lanes != $lanes_expected } {
  fail "$lanes lanes in the top, expected $lanes_expected"
}
foreach block [list $lane_block $top_block] copies [list $lanes 1] {
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if { $type eq "BLOCK" || [string match "BLOCK_*" $type] } {
      continue
    }
    if { $type in $logic_types } {
      set class logic
    } elseif { $type in $physical_types } {
      set class physical
    } else {
      lappend problems "[$inst getName]: master [$master getName] of class $type"
      continue
    }
    if { ![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt] } {
      lappend problems "[$inst getName]: master [$master getName] has no Vt suffix"
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict set counts $class $vt [expr {[dict get $counts $class $vt] + $copies}]
    dict set areas $class $vt [expr {[dict get $areas $class $vt] + $copies * $area}]
  }
}

proc total { table class } {
  return [expr {[dict get $table $class L] + [dict get $table $class R] + [dict get $table $class SL]}]
}

proc percent { part whole } {
  return [expr {$whole > 0 ? 100.0 * $part / $whole : 0.0}]
}

# figures
set logic_count [total $counts logic]
set physical_count [total $counts physical]
set logic_area [total $areas logic]
puts "standard cells of [file tail $::env(WFE_TOP_ODB)] and $lanes times [file tail $::env(WFE_LANE_ODB)]"
puts [format "%-28s %9s %9s %9s %9s" "standard cells" LVT RVT SLVT all]
foreach class {logic physical} label {"logic cells, by count" "taps, fill, decap, by count"} {
  puts [format "%-28s %9d %9d %9d %9d" $label [dict get $counts $class L] \
    [dict get $counts $class R] [dict get $counts $class SL] [total $counts $class]]
}
puts [format "%-28s %9.0f %9.0f %9.0f %9.0f" "logic cells, area um2" [dict get $areas logic L] \
  [dict get $areas logic R] [dict get $areas logic SL] $logic_area]
set slvt_share [percent [dict get $counts logic SL] $logic_count]
set slvt_share_all [percent [expr {[dict get $counts logic SL] + [dict get $counts physical SL]}] \
  [expr {$logic_count + $physical_count}]]
set slvt_share_area [percent [dict get $areas logic SL] $logic_area]
puts [format "SLVT share %.2f%% of %d logic cells by count (judged)" $slvt_share $logic_count]
puts [format "SLVT share %.2f%% of %d standard cells with taps, fill and decap" \
  $slvt_share_all [expr {$logic_count + $physical_count}]]
puts [format "SLVT share %.2f%% of the logic cell area" $slvt_share_area]

# verdict
if { $logic_count == 0 } {
  lappend problems "no logic cells in either level"
}
if { $slvt_share > $slvt_limit } {
  lappend problems [format "SLVT share %.2f%% by count is above the limit of %.0f%%" \
    $slvt_share $slvt_limit]
}
if { [llength $problems] > 0 } {
  puts "FAIL SLVT share"
  foreach problem [lrange $problems 0 19] {
    puts "  $problem"
  }
  if { [llength $problems] > 20 } {
    puts "  and [expr {[llength $problems] - 20}] more"
  }
  exit 1
}
puts [format "PASS SLVT share %.2f%%, limit %.0f%%" $slvt_share $slvt_limit]
exit 0
