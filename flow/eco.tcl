# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_feed.tcl]
load_design 6_final.odb 6_final.sdc

# The database does not keep the flow's cell list, so it is set again. The
# kit's hold buffers stay free: hold at the lane inputs needs tens of ps, and
# HB4xp67 gives 35 ps at FF for 0.10 um2 where BUFx2 gives 14 ps for 0.07.
if { ![env_var_exists_and_non_empty DONT_USE_CELLS] } {
  error "DONT_USE_CELLS is not set"
}
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

set eco_dir $::env(WFE_ECO_RESULTS)
file mkdir $eco_dir

# constraints with the tree's port budgets
set ::clock_tree_built 1
read_sdc $::env(WFE_CTS_SDC)
set_propagated_clock [all_clocks]

# extracted parasitics, one file for both corners
# The kit's extraction rules have a single model, so both corners read the
# same SPEF.
set spef [file join $eco_dir before.spef]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

proc wfe_report { label } {
  puts "Timing $label"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_tns -min
  foreach corner {slow fast} {
    foreach delay {max min} {
      report_checks -corner $corner -path_delay $delay -group_path_count 3 \
        -endpoint_path_count 1 -format end
    }
  }
}
wfe_report "before the ECO"

# net signatures
# A net whose pins change must lose its wires, or the router keeps them.
proc wfe_net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } continue
    set pins {}
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      lappend pins [$iterm getName] [[[$iterm getInst] getMaster] getName] $x $y
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}
set before [wfe_net_signatures]
set before_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  lassign [$inst getLocation] x y
  dict set before_cells [$inst getName] [list [[$inst getMaster] getName] $x $y]
}

# repair
remove_fillers
global_route -start_incremental

# Slew and capacitance first, on the global routes' parasitics: with only
# the extraction read, the resizer priced its new nets by wire load models,
# and long status wires in the top stayed at up to 574 ps (cut-1). Placement
# estimates read 281 ps on a wire that the extraction gave 403 ps and the
# global routes 446. The extraction is read again for the timing repair.
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# A status wire that the global routes priced under the margin read 451 ps
# from the extraction (top-5), so the misses that the extraction still shows
# are repaired once more. This pass aims 20% under the limit, because every
# signal net is routed again afterwards: lane_loaded[2] passed both passes
# at 10% and read 333.8 ps at SS in the routed top-8.
# The chain outputs scan_out[0] to [7] run about 300 um along the north edge
# on M2 from their last buffer, and read up to 1,369 ps at SS once the
# constraints gave the ports a slew limit (trial top-11). The resizer priced
# the new wires from placement and left them whole, so no wire of this pass
# is longer than 100 um: the slew grows with the square of the length, and
# a third of the run reads about a ninth of it.
repair_design -slew_margin 20 -cap_margin 10 -max_wire_length 100
# Removing a buffer merges two nets, which the incremental global route
# cannot take (GRT-0013 on the base outline of release-7), so setup repair
# keeps the buffers.
if { $::env(WFE_ECO_SETUP) } {
  repair_timing -setup -repair_tns 20 -setup_margin $::env(WFE_ECO_SETUP_MARGIN) \
    -skip_buffer_removal
}
if { $::env(WFE_ECO_HOLD) } {
  repair_timing -hold -hold_margin $::env(WFE_ECO_HOLD_MARGIN) \
    -max_buffer_percent $::env(WFE_ECO_HOLD_BUFFER_PCT)
  wfe_feed_delays $::env(WFE_ECO_HOLD_MARGIN) $::env(WFE_ECO_FEED_MARGIN)
}

# Only the new and resized cells move in legalisation.
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    set name [$inst getName]
    lassign [$inst getLocation] x y
    if { [dict exists $before_cells $name] && [dict get $before_cells $name] eq [list [[$inst getMaster] getName] $x $y] } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
utl::info FLW 240 "ECO placement: [check_placement -verbose]"

# wires of changed nets
set after [wfe_net_signatures]
set changed 0
dict for {name pins} $after {
  if { ![dict exists $before $name] || [dict get $before $name] ne $pins } {
    set net [$block findNet $name]
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
utl::info FLW 241 "$changed nets changed in the ECO"

# New and moved cells can sit under the wires of nets that did not change,
# and the router then fails on those nets' pins. Nets whose guides reach
# within a micron of such a cell lose their wires too.
# Nets to route again. With WFE_ECO_REROUTE=near, the unchanged nets whose
# guides pass within 1 um of a new or moved cell lose their wires too. On
# the routed lane that took 13,185 nets beside 824 changed ones, and the
# router's first pass grew to 489,303 violations (lane-eco-1). With all (the
# default), every signal wire goes and the guides stay, so the router works
# as on a whole design.
set reroute $::env(WFE_ECO_REROUTE)
if { $reroute ni {changed near all} } {
  utl::error FLW 248 "WFE_ECO_REROUTE is $reroute, not changed, near or all"
}
if { $reroute eq "changed" } {
  utl::info FLW 245 "only the changed nets are routed again"
} elseif { $reroute eq "near" } {
  set dbu [$block getDbUnitsPerMicron]
  set bin [expr {10 * $dbu}]
  set margin $dbu
  set boxes {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    lassign [$inst getLocation] x y
    if { [dict exists $before_cells $name] && [dict get $before_cells $name] eq [list [[$inst getMaster] getName] $x $y] } {
      continue
    }
    set box [$inst getBBox]
    set area [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    for { set bx [expr {[lindex $area 0] / $bin}] } { $bx <= [lindex $area 2] / $bin } { incr bx } {
      for { set by [expr {[lindex $area 1] / $bin}] } { $by <= [lindex $area 3] / $bin } { incr by } {
        dict lappend boxes $bx,$by $area
      }
    }
  }
  set covered 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getWire] == "NULL" } continue
    set hit 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      for { set bx [expr {$x0 / $bin}] } { !$hit && $bx <= $x1 / $bin } { incr bx } {
        for { set by [expr {$y0 / $bin}] } { !$hit && $by <= $y1 / $bin } { incr by } {
          if { ![dict exists $boxes $bx,$by] } continue
          foreach area [dict get $boxes $bx,$by] {
            lassign $area ax0 ay0 ax1 ay1
            if { $x0 <= $ax1 && $x1 >= $ax0 && $y0 <= $ay1 && $y1 >= $ay0 } {
              set hit 1
              break
            }
          }
        }
      }
      if { $hit } break
    }
    if { $hit } {
      odb::dbWire_destroy [$net getWire]
      incr covered
    }
  }
  utl::info FLW 242 "$covered unchanged nets near new or moved cells rerouted"
} else {
  set covered 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getWire] == "NULL" } continue
    odb::dbWire_destroy [$net getWire]
    incr covered
  }
  utl::info FLW 243 "every signal net rerouted ($covered)"
}

# The hold buffers on the lanes' drops crowd the channel, and the incremental
# global route of the base outline stopped on its congestion (top-5). The
# detailed router takes what overflow is left.
global_route -end_incremental -allow_congestion

# detailed route of the changed nets
set route_args [list -output_drc [file join $eco_dir route_drc.rpt] -verbose 1 \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
# With only the changed nets unrouted, the router can stop on a pin that it
# finds no access to (DRT-1231). Then every signal wire goes, the guides
# stay, and the router runs again as on a whole design.
if { [catch { detailed_route {*}$route_args } message] } {
  if { $reroute ne "changed" || ![string match "*DRT-1231*" $message] } {
    error $message
  }
  utl::warn FLW 246 "detailed route of the changed nets stopped: $message"
  set covered 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getWire] == "NULL" } continue
    odb::dbWire_destroy [$net getWire]
    incr covered
  }
  utl::info FLW 247 "every signal net rerouted after the stop ($covered)"
  detailed_route {*}$route_args
}

filler_placement $::env(FILL_CELLS)
global_connect

# The database is written before the extraction, which drops the router's
# patches: written after it, the top's ECO database broke M2 to M5 minimum
# area at 2,403 places (top-3).
write_db [file join $eco_dir 6_1_fill.odb]

# timing after the ECO, extracted again
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $eco_dir after.spef]
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
wfe_report "after the ECO"
