# Scan chains by location after global placement: 0 to 7 on clk, two a lane
# with lane 0 west, 8 on pclk. Each chain leaves scan_in on the east edge, runs
# west through the north half of its flops and returns east through the south
# half. The placer has not seen the chain nets, but each joins neighbours.

source [file join [file dirname [info script]] geometry.tcl]
source [file join [file dirname [info script]] scan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan flops by domain and lane
set geometry [wfe_geometry]
set slice [dict get $geometry slice]
set lanes_x0 [dict get [lindex [dict get $geometry lanes] 0] x0]
set groups {}
set location {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set name [$inst getName]
  lassign [$inst getLocation] x y
  set x [expr {double($x) / $dbu}]
  set y [expr {double($y) / $dbu}]
  dict set location $name [list $x $y]
  set source [clock_source [$inst findITerm CLK]]
  if { $source eq "pclk" } {
    dict lappend groups 8 $name
  } elseif { $source eq "clk" } {
    if { ![regexp {^u_lane([0-3])/} $name -> lane] } {
      set lane [expr {max(0, min(3, int(floor(($x - $lanes_x0) / $slice))))}]
    }
    dict lappend groups lane$lane $name
  } else {
    error "scan flop $name has no clock from a port"
  }
}

set first_stages [synchroniser_first_stages [dict keys $location]]
puts "Scan stitch: [dict size $first_stages] synchroniser first stages"

# chains: each lane split at its middle flop by x
set chains {}
for { set lane 0 } { $lane < 4 } { incr lane } {
  if { ![dict exists $groups lane$lane] } {
    error "lane $lane has no scan flops"
  }
  set by_x {}
  foreach name [dict get $groups lane$lane] {
    lappend by_x [list [lindex [dict get $location $name] 0] $name]
  }
  set flops {}
  foreach entry [lsort -real -index 0 $by_x] {
    lappend flops [lindex $entry 1]
  }
  set half [expr {[llength $flops] / 2}]
  dict set chains [expr {2 * $lane}] [loop_order [lrange $flops 0 [expr {$half - 1}]] $location]
  dict set chains [expr {2 * $lane + 1}] [loop_order [lrange $flops $half end] $location]
}
if { ![dict exists $groups 8] } {
  error "no scan flops on pclk"
}
dict set chains 8 [loop_order [dict get $groups 8] $location]

set chains [chain_ends $chains $first_stages]

port_buffer_master in0_valid
set chain_ports {}
dict for {chain order} $chains {
  dict set chain_ports $chain [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
stitch_chains $chains $chain_ports
