# CI gate on the placed design: constraints, macros and supplies.
# WFE_ODB names the database, WFE_CHECK_SDC the constraints to read and
# WFE_MACRO_COUNT the macros that the level holds.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(WFE_ODB)

# The log between these markers is searched for get_* that match nothing.
puts "== read_sdc $::env(WFE_CHECK_SDC)"
read_sdc $::env(WFE_CHECK_SDC)
puts "== read_sdc done"
source $::env(LAYER_PARASITICS_FILE)

set failures 0
proc fail { message } {
  incr ::failures
  puts "CI FAIL: $message"
}

# constraints
# In shift, OpenSTA passes no edge through a clock gate whose test enable is
# held at 1, so every register behind one reads as unconstrained although it
# is clocked. Sign-off times those registers itself (its constrained check in
# the early run), so shift is held to every setup check but that one.
sta::redirect_string_begin
if { [info exists ::env(WFE_SHIFT_MODE)] } {
  check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks
} else {
  check_setup -verbose
}
set setup_report [string trim [sta::redirect_string_end]]
if { $setup_report ne "" } {
  puts $setup_report
  fail "check_setup reports problems with $::env(WFE_CHECK_SDC)"
}
if { [info exists ::env(WFE_TIMING_ONLY)] } {
  puts "CI checks: $failures failed"
  exit [expr {$failures > 0}]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]

# macros: inside the core, on the manufacturing grid, no overlap
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if { ![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM" } {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if { $x % $grid != 0 || $y % $grid != 0 } {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    lassign $other other_name other_box
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
         [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      fail "macros $name and $other_name overlap"
    }
  }
  lappend macros [list $name $box]
}
if { [llength $macros] != $::env(WFE_MACRO_COUNT) } {
  fail "[llength $macros] macros, expected $::env(WFE_MACRO_COUNT)"
}

# supplies: every instance on VDD and VSS, grid and macro pins connected
set open_supply 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getName] ni {VDD VSS} } {
      incr open_supply
      if { $open_supply <= 10 } {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on VDD or VSS"
      }
    }
  }
}
if { $open_supply > 0 } {
  fail "$open_supply supply pins are not on VDD or VSS"
}
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net -floorplanning } message] } {
    fail "check_power_grid $net: $message"
  }
}

puts "CI checks: $failures failed"
exit [expr {$failures > 0}]
