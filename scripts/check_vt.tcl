# SLVT share of the standard cells against the specification's limit of 32%.
# Run through the flow (make check-vt) with WFE_ODB naming the database.

set slvt_limit 32.0

if { ![info exists ::env(WFE_ODB)] } {
  puts "FAIL SLVT share: WFE_ODB names no database"
  exit 1
}
if { [catch { read_db $::env(WFE_ODB) } message] } {
  puts "FAIL SLVT share: $::env(WFE_ODB) not read ($message)"
  exit 1
}
set block [ord::get_db_block]
if { $block == "NULL" } {
  puts "FAIL SLVT share: $::env(WFE_ODB) holds no block"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]

# Taps, fill and decap hold no logic, so they are counted apart and left out
# of the judged share. Mostly at LVT or RVT, they would dilute it.
set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL
  ENDCAP ENDCAP_PRE ENDCAP_POST ENDCAP_TOPLEFT ENDCAP_TOPRIGHT
  ENDCAP_BOTTOMLEFT ENDCAP_BOTTOMRIGHT}
set logic_types {CORE CORE_TIEHIGH CORE_TIELOW}

# count and area by class and Vt
set problems {}
set counts [dict create]
set areas [dict create]
foreach class {logic physical} {
  foreach vt {L R SL} {
    dict set counts $class $vt 0
    dict set areas $class $vt 0.0
  }
}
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
  dict set counts $class $vt [expr {[dict get $counts $class $vt] + 1}]
  dict set areas $class $vt [expr {[dict get $areas $class $vt] + $area}]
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
  lappend problems "no logic cells in $::env(WFE_ODB)"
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
