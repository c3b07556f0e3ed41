# Netlist of a placed database for the scan shift simulation, with the flop
# counts of each chain's domain and lane and each chain traced from its port.
# Run under openroad with WFE_ODB, WFE_NETLIST and WFE_CHAINS set.

source [file join [file dirname [info script]] .. flow geometry.tcl]

read_db $::env(WFE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Taps, decaps and fillers have no signal pin and no model.
write_verilog -remove_cells {TAPCELL* DECAP* FILLER*} $::env(WFE_NETLIST)

# Clock port of a pin, through buffers, inverters and clock gates
set ::clock_ports {}
proc clock_port { iterm } {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    return ""
  }
  set name [$net getName]
  if { [dict exists $::clock_ports $name] } {
    return [dict get $::clock_ports $name]
  }
  set port ""
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        set port [$bterm getName]
      }
    }
  } else {
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if { [string match ICG* $master_name] } {
      set port [clock_port [$inst findITerm CLK]]
    } elseif { [regexp {^(BUF|INV|HB)} $master_name] } {
      set port [clock_port [$inst findITerm A]]
    }
  }
  dict set ::clock_ports $name $port
  return $port
}

# Flops by domain and lane. A clk flop outside the lanes belongs to the slice
# that it is placed in, with the west and east ends joining the end slices.
set geometry [wfe_geometry]
set slice [dict get $geometry slice]
set lanes_x0 [dict get [lindex [dict get $geometry lanes] 0] x0]
set counts [dict create lane0 0 lane1 0 lane2 0 lane3 0 pclk 0]
set unclocked 0
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if { $port eq "pclk" } {
    dict incr counts pclk
  } elseif { $port eq "clk" } {
    if { ![regexp {^u_lane([0-3])/} [$inst getName] -> lane] } {
      set x [expr {double([lindex [$inst getLocation] 0]) / $dbu}]
      set lane [expr {max(0, min(3, int(floor(($x - $lanes_x0) / $slice))))}]
    }
    dict incr counts lane$lane
  } else {
    incr unclocked
  }
}

# Each lane's flops are split in halves between its two chains, the lower
# half (rounded down) going to the even chain.
set out [open $::env(WFE_CHAINS) w]
puts $out "flops unclocked $unclocked"
for { set lane 0 } { $lane < 4 } { incr lane } {
  set flops [dict get $counts lane$lane]
  puts $out "flops lane$lane $flops"
  puts $out "expected [expr {2 * $lane}] [expr {$flops / 2}]"
  puts $out "expected [expr {2 * $lane + 1}] [expr {$flops - $flops / 2}]"
}
puts $out "flops pclk [dict get $counts pclk]"
puts $out "expected 8 [dict get $counts pclk]"

# Chains traced back from scan_out, counting the inversions on the way
for { set chain 0 } { $chain < 9 } { incr chain } {
  set flops 0
  set inverters 0
  set source ""
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set net [expr {$bterm == "NULL" ? "NULL" : [$bterm getNet]}]
  set seen {}
  while { $source eq "" } {
    if { $net == "NULL" } {
      set source "open"
      break
    }
    if { [dict exists $seen [$net getName]] } {
      set source "loop"
      break
    }
    dict set seen [$net getName] 1
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      set source "undriven"
      foreach port [$net getBTerms] {
        if { [$port getIoType] eq "INPUT" } {
          set source [$port getName]
        }
      }
      break
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if { [string match SDFH* $master_name] } {
      incr flops
      set net [[$inst findITerm SI] getNet]
    } elseif { [regexp {^(BUF|HB)} $master_name] } {
      set net [[$inst findITerm A] getNet]
    } elseif { [string match INV* $master_name] } {
      incr inverters
      set net [[$inst findITerm A] getNet]
    } else {
      set source "$master_name [$inst getName]"
    }
  }
  set inversions [expr {$flops + $inverters}]
  puts $out "trace $chain flops $flops inversions $inversions from {$source}"
}
close $out
