# After the grid: the M7-M8 vias that feed lane 0, in lane coordinates

source [file join [file dirname [info script]] partition.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set inst [$block findInst u_lane0]
set box [$inst getBBox]
set lane_x0 [$box xMin]
set lane_y0 [$box yMin]

set sites {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if { ![$sbox isVia] } continue
      set via [$sbox getTechVia]
      if { $via == "NULL" } {
        set via [$sbox getBlockVia]
      }
      if { [[$via getBottomLayer] getName] ne "M7" || [[$via getTopLayer] getName] ne "M8" } continue
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      if { $x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax] } continue
      lappend sites [list $net_name [expr {double($x - $lane_x0) / $dbu}] [expr {double($y - $lane_y0) / $dbu}]]
    }
  }
}

# Every site must lie on one of the straps that partition.tcl gives, since
# the lane's own drop run is fed from that list.
set straps [wfe_lane_supply_straps]
set counts {VDD 0 VSS 0}
foreach site $sites {
  lassign $site net_name x y
  set on_strap 0
  foreach strap $straps {
    lassign $strap strap_net y0 y1
    if { $strap_net eq $net_name && $y >= $y0 && $y <= $y1 } {
      set on_strap 1
    }
  }
  if { !$on_strap } {
    error "$net_name via at ($x $y) in lane 0 is on none of the planned M8 straps"
  }
  dict incr counts $net_name
}
if { [dict get $counts VDD] == 0 || [dict get $counts VSS] == 0 } {
  error "lane 0 has no M7-M8 vias on one of its supplies: $counts"
}

set file [file join $::env(RESULTS_DIR) wfe_lane_supply_sites.txt]
set out [open $file w]
puts $out "# net x y (um, lane coordinates): M7-M8 vias of the top's grid over a lane"
foreach site [lsort -index 2 -real [lsort -index 1 -real $sites]] {
  puts $out [format "%s %.3f %.3f" {*}$site]
}
close $out
puts "Lane 0 supply sites: [dict get $counts VDD] VDD, [dict get $counts VSS] VSS, in $file"
foreach strap $straps {
  lassign $strap net_name y0 y1
  set xs {}
  foreach site $sites {
    lassign $site site_net x y
    if { $site_net eq $net_name && $y >= $y0 && $y <= $y1 } {
      lappend xs [format %.3f $x]
    }
  }
  puts [format "  %s strap y %.3f to %.3f: %d vias at x %s" $net_name $y0 $y1 \
    [llength $xs] [join [lsort -real $xs] " "]]
}
