# Stand-in for the top's layout until its flow writes one: the top's netlist
# with the lane abstract placed in the four slots of the partition geometry,
# its own cells unplaced. WFE_TOP_NETLIST, WFE_LANE_LEF and WFE_STANDIN_ODB
# name the files.

source [file join [file dirname [info script]] .. .. flow partition.tcl]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS) $::env(WFE_LANE_LEF)] {
  read_lef $lef
}
read_verilog $::env(WFE_TOP_NETLIST)
link_design wfe

initialize_floorplan -die_area $::wfe_die -core_area $::wfe_core -site $::env(PLACE_SITE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
for { set lane 0 } { $lane < 4 } { incr lane } {
  set inst [$block findInst u_lane$lane]
  lassign [wfe_lane_origin $lane] x y
  $inst setOrient R0
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

file mkdir [file dirname $::env(WFE_STANDIN_ODB)]
write_db $::env(WFE_STANDIN_ODB)
