# Lane placement: four copies of the lane's layout in one row on the south
# core edge, lane 0 at the west

source [file join [file dirname [info script]] partition.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set found {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  if { [[$inst getMaster] getName] ne "wfe_lane" || ![regexp {^u_lane([0-3])$} $name -> lane] } {
    error "macro $name ([[$inst getMaster] getName]) is not one of the four lanes"
  }
  dict set found $lane $inst
}

for { set lane 0 } { $lane < 4 } { incr lane } {
  if { ![dict exists $found $lane] } {
    error "u_lane$lane not found"
  }
  set inst [dict get $found $lane]
  set master [$inst getMaster]
  set size [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
  if { abs([lindex $size 0] - $::wfe_lane_width) > 1e-3 || abs([lindex $size 1] - $::wfe_lane_height) > 1e-3 } {
    error "the lane's abstract is $size um, the slot [list $::wfe_lane_width $::wfe_lane_height] um"
  }
  place_macro -macro_name [$inst getName] -location [wfe_lane_origin $lane] -orientation R0
  $inst setPlacementStatus FIRM
}

set core [$block getCoreArea]
set channel [expr {double([$core yMax]) / $dbu - [lindex [wfe_lane_origin 0] 1] - $::wfe_lane_height}]
set east [expr {double([$core xMax]) / $dbu - [lindex [wfe_lane_origin 3] 0] - $::wfe_lane_width}]
puts [format "Lanes placed: west strip %.3f um, gaps %.3f um, east strip %.3f um, north channel %.2f um" \
  $::wfe_west_strip $::wfe_lane_gap $east $channel]
