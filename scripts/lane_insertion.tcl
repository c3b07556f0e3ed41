# Mean clock arrival at the lane's registers from its clk pin, one corner a
# session, on the routed lane with its extracted parasitics. The top's tree
# reads it as WFE_LANE_INSERTION (slow, then fast).
# Run through the flow with WFE_ODB, WFE_CORNER and WFE_SPEF set.

foreach name {WFE_ODB WFE_SPEF} {
  if { ![file isfile $::env($name)] } {
    error "$name: no file $::env($name)"
  }
}
set corner $::env(WFE_CORNER)
switch $corner {
  slow { set libraries $::env(SLOW_LIB_FILES) }
  fast { set libraries $::env(FAST_LIB_FILES) }
  default { error "corner $corner is neither slow nor fast" }
}

read_db $::env(WFE_ODB)
define_corners $corner
foreach library $libraries {
  read_liberty -corner $corner $library
}
read_spef -corner $corner $::env(WFE_SPEF)
set ::clock_tree_built 1
set ::env(WFE_SCAN_FREE) 0
read_sdc $::env(WFE_CTS_SDC)
set_propagated_clock [all_clocks]

set sum 0.0
set count 0
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_cells -of_objects $pin]
  if { ![string match SDFH* [get_property [get_lib_cells -of_objects $cell] name]] } {
    continue
  }
  set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  incr count
}
if { $count == 0 } {
  error "no register clock pin found"
}
puts [format "LANE INSERTION %s %.1f ps over %d registers" $corner [expr {$sum / $count}] $count]
