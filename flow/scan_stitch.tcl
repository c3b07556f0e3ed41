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

# Serpentine through columns of flops, east to west or west to east.
proc serpentine { names location westward } {
  set columns {}
  foreach name $names {
    lassign [dict get $location $name] x y
    dict lappend columns [expr {int(floor($x / 10.0))}] [list $name $y]
  }
  set keys [lsort -integer [dict keys $columns]]
  if { $westward } {
    set keys [lreverse $keys]
  }
  set order {}
  set up 1
  foreach key $keys {
    set column [lsort -real -index 1 [dict get $columns $key]]
    if { !$up } {
      set column [lreverse $column]
    }
    foreach entry $column {
      lappend order [lindex $entry 0]
    }
    set up [expr {!$up}]
  }
  return $order
}

proc loop_order { names location } {
  set ys {}
  foreach name $names {
    lappend ys [lindex [dict get $location $name] 1]
  }
  set ys [lsort -real $ys]
  set median [lindex $ys [expr {[llength $ys] / 2}]]
  set north {}
  set south {}
  foreach name $names {
    if { [lindex [dict get $location $name] 1] >= $median } {
      lappend north $name
    } else {
      lappend south $name
    }
  }
  return [concat [serpentine $north $location 1] [serpentine $south $location 0]]
}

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

# A chain that ends on a synchroniser's first stage would put that stage on a
# port, so the last other flop of the chain moves to its end.
dict for {chain order} $chains {
  set index [expr {[llength $order] - 1}]
  while { $index >= 0 && [dict exists $first_stages [lindex $order $index]] } {
    incr index -1
  }
  if { $index < 0 } {
    error "chain $chain holds only synchroniser first stages"
  }
  set last [lindex $order $index]
  dict set chains $chain [concat [lreplace $order $index $index] [list $last]]
}

proc port_net { name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    error "port $name is missing"
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  # past the port buffer, where the flow has put one
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [string match BUF* [[$inst getMaster] getName]] &&
         [[$iterm getMTerm] getName] eq "A" && [[$inst findITerm Y] getNet] != "NULL" } {
      return [[$inst findITerm Y] getNet]
    }
  }

  # The flow buffers only the ports that had loads before stitching, and a
  # scan input had none, so it gets its buffer here.
  return [port_buffer $net $name input]
}

# A buffer of the port buffers' own size, placed at the port. An input port
# drives it and it drives a new net, which is returned. For an output port it
# drives the port from the given net.
proc port_buffer { port_net name direction { inner "NULL" } } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::scan_port_buffer]
  regsub {\[(\d+)\]} $name {_\1} tag
  set inst [odb::dbInst_create $block $master "${tag}_buffer"]
  if { $direction eq "input" } {
    set inner [odb::dbNet_create $block "${tag}_buffered"]
    [$inst findITerm A] connect $port_net
    [$inst findITerm Y] connect $inner
  } else {
    [$inst findITerm A] connect $inner
    [$inst findITerm Y] connect $port_net
  }
  set core [$block getCoreArea]
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inner
}

# the master of the flow's own port buffers, read from a lane input port
# The flow sources this file inside a procedure, so the name is kept global
# for port_buffer.
set ::scan_port_buffer ""
foreach iterm [[[$block findBTerm "in0_valid"] getNet] getITerms] {
  set master [[$iterm getInst] getMaster]
  if { [string match BUF* [$master getName]] } {
    set ::scan_port_buffer [$master getName]
  }
}
if { $::scan_port_buffer eq "" } {
  error "in0_valid has no port buffer to copy"
}

proc output_net { inst } {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# A net left without loads goes, with its buffer or tie cell and what only
# that cell needed.
proc remove_dead_driver { net } {
  while { $net != "NULL" && [llength [$net getBTerms]] == 0 } {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        return
      }
      set driver $iterm
    }
    set next "NULL"
    if { $driver != "NULL" } {
      set inst [$driver getInst]
      if { ![regexp {^(BUF|TIE)} [[$inst getMaster] getName]] } {
        return
      }
      set input [$inst findITerm A]
      if { $input != "NULL" } {
        set next [$input getNet]
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# stitch
set chain_file [open [file join $::env(RESULTS_DIR) scan_chains.txt] w]
dict for {chain order} $chains {
  set previous [port_net "scan_in\[$chain\]"]
  foreach name $order {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  # scan_out is tied low in the RTL, and the port buffer behind it goes too.
  # The chain's last flop then drives a new port buffer.
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$bterm getNet]
  $bterm disconnect
  remove_dead_driver $old_net
  set out_net [odb::dbNet_create $block "scan_out_$chain"]
  $bterm connect $out_net
  port_buffer $out_net "scan_out\[$chain\]" output $previous

  puts $chain_file "chain $chain length [llength $order] in scan_in\[$chain\] out scan_out\[$chain\]"
  foreach name $order {
    puts $chain_file "  $name"
  }
  puts "Scan stitch: chain $chain, [llength $order] flops"
}
close $chain_file
