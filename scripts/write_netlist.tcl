# Netlist of one level for the scan shift simulation, and with WFE_CHAINS the
# block's chains counted and traced over both levels. Run under openroad with
# WFE_ODB and WFE_NETLIST set, and for the top WFE_LANE_ODB and WFE_CHAINS.

read_db $::env(WFE_ODB)
set block [ord::get_db_block]

# Taps, decaps and fillers have no signal pin and no model.
write_verilog -remove_cells {TAPCELL* DECAP* FILLER*} $::env(WFE_NETLIST)
if { ![info exists ::env(WFE_CHAINS)] } {
  exit
}

set lane_db [odb::dbDatabase_create]
odb::read_db $lane_db $::env(WFE_LANE_ODB)
set lane_block [[$lane_db getChip] getBlock]
if { [$lane_block getName] ne "wfe_lane" } {
  error "$::env(WFE_LANE_ODB) holds [$lane_block getName], not wfe_lane"
}
for { set lane 0 } { $lane < 4 } { incr lane } {
  set inst [$block findInst u_lane$lane]
  if { $inst == "NULL" || [[$inst getMaster] getName] ne "wfe_lane" } {
    error "the top has no instance u_lane$lane of wfe_lane"
  }
}

# Clock port of a pin, through buffers, inverters and clock gates. Results
# are kept by net object, since the two levels share net names.
set ::clock_ports {}
proc clock_port { iterm } {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    return ""
  }
  if { [dict exists $::clock_ports $net] } {
    return [dict get $::clock_ports $net]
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
  dict set ::clock_ports $net $port
  return $port
}

# scan flops of a level by clock port
proc flop_counts { block } {
  set counts {}
  foreach inst [$block getInsts] {
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      dict incr counts [clock_port [$inst findITerm CLK]]
    }
  }
  return $counts
}

# A chain traced back from a net to its source, counting flops, inversions
# and latches. At a lane instance the trace takes the lane's own chain from
# that scan_out pin and goes on from the matching scan_in pin.
proc trace_back { net lane_traces } {
  set flops 0
  set inverters 0
  set latches 0
  set source ""
  set seen {}
  while { $source eq "" } {
    if { $net == "NULL" } {
      set source "open"
      break
    }
    if { [dict exists $seen $net] } {
      set source "loop"
      break
    }
    dict set seen $net 1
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
    set master [$inst getMaster]
    set master_name [$master getName]
    set pin [[$driver getMTerm] getName]
    if { [$master isBlock] && [regexp {^scan_out\[(\d+)\]$} $pin -> index]
         && [dict exists $lane_traces $index] } {
      lassign [dict get $lane_traces $index] lane_flops lane_inversions lane_latches lane_source
      incr flops $lane_flops
      incr inverters [expr {$lane_inversions - $lane_flops}]
      incr latches $lane_latches
      if { $lane_source ne "scan_in\[$index\]" } {
        set source "$lane_source in [$inst getName]"
        break
      }
      set net [[$inst findITerm "scan_in\[$index\]"] getNet]
    } elseif { [string match SDFH* $master_name] } {
      incr flops
      set net [[$inst findITerm SI] getNet]
    } elseif { [string match DLL* $master_name] } {
      incr latches
      set net [[$inst findITerm D] getNet]
    } elseif { [regexp {^(BUF|HB)} $master_name] } {
      set net [[$inst findITerm A] getNet]
    } elseif { [string match INV* $master_name] } {
      incr inverters
      set net [[$inst findITerm A] getNet]
    } else {
      set source "$master_name [$inst getName] $pin"
    }
  }
  return [list $flops [expr {$flops + $inverters}] $latches $source]
}

proc port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    return "NULL"
  }
  return [$bterm getNet]
}

# lane chains
set lane_traces {}
foreach index {0 1} {
  dict set lane_traces $index [trace_back [port_net $lane_block "scan_out\[$index\]"] {}]
}

# Flop counts of both levels. The lane splits its flops in halves between
# its two chains, the lower half (rounded down) going to chain 0. Chain 0 of
# the block takes the top's clk flops ahead of lane 0's chain 0, and its
# lockup latch adds no shift cycle.
set lane_counts [flop_counts $lane_block]
set top_counts [flop_counts $block]
set lane_flops [expr {[dict exists $lane_counts clk] ? [dict get $lane_counts clk] : 0}]
set unclocked [expr {[tcl::mathop::+ {*}[dict values $lane_counts]] - $lane_flops}]
set top_clk 0
set top_pclk 0
dict for {port count} $top_counts {
  switch -- $port {
    clk { set top_clk $count }
    pclk { set top_pclk $count }
    default { incr unclocked $count }
  }
}
set lane_expected [list [expr {$lane_flops / 2}] [expr {$lane_flops - $lane_flops / 2}]]

set out [open $::env(WFE_CHAINS) w]
puts $out "flops unclocked $unclocked"
puts $out "flops lane $lane_flops"
puts $out "flops top_clk $top_clk"
puts $out "flops top_pclk $top_pclk"
for { set chain 0 } { $chain < 8 } { incr chain } {
  set expected [lindex $lane_expected [expr {$chain % 2}]]
  if { $chain == 0 } {
    incr expected $top_clk
  }
  puts $out "expected $chain $expected"
}
puts $out "expected 8 $top_pclk"

for { set chain 0 } { $chain < 9 } { incr chain } {
  lassign [trace_back [port_net $block "scan_out\[$chain\]"] $lane_traces] \
    flops inversions latches source
  puts $out "trace $chain flops $flops inversions $inversions latches $latches from {$source}"
}
close $out
