# Floorplan and scan targets on the placed design and the flow's settings.
# Run through the flow (make check-floorplan) with WFE_ODB naming the database.

source [file join [file dirname [info script]] .. flow geometry.tcl]
source [file join [file dirname [info script]] .. flow scan.tcl]

# Macros and cells fill half the core. The reduced outline loses 3% of the
# height and must stay at 56% or less, so with the macros at 18% of this core
# a placed design at 51.5% leaves the cells 8.5% to grow through the clock
# tree, hold repair and routing, the growth of a run that meets timing. The
# same margin below keeps the outline from outgrowing the cells.
set utilization_target 50.0
set utilization_tolerance 1.5

read_db $::env(WFE_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set geometry [wfe_geometry]

set ::passed 0
set ::failed 0
proc verdict { name problems } {
  if { [llength $problems] == 0 } {
    incr ::passed
    puts "PASS $name"
  } else {
    incr ::failed
    puts "FAIL $name"
    foreach problem [lrange $problems 0 9] {
      puts "  $problem"
    }
    if { [llength $problems] > 10 } {
      puts "  and [expr {[llength $problems] - 10}] more"
    }
  }
}

proc um { value } {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]

# routing layers
set problems {}
if { $::env(MIN_ROUTING_LAYER) ne "M2" } {
  lappend problems "MIN_ROUTING_LAYER is $::env(MIN_ROUTING_LAYER), not M2"
}
if { $::env(MAX_ROUTING_LAYER) ne "M7" } {
  lappend problems "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not M7"
}
set signal_levels {}
foreach layer {M2 M7} {
  lappend signal_levels [[$tech findLayer $layer] getRoutingLevel]
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set level [$layer getRoutingLevel]
      if { [$bterm getSigType] in {POWER GROUND} } {
        if { [$layer getName] ne "M9" } {
          lappend problems "supply pin [$bterm getName] on [$layer getName], not M9"
        }
      } elseif { $level < [lindex $signal_levels 0] || $level > [lindex $signal_levels 1] } {
        lappend problems "pin [$bterm getName] on [$layer getName]"
      }
    }
  }
}
foreach supply {VDD VSS} {
  set bterm [$block findBTerm $supply]
  if { $bterm == "NULL" || [llength [$bterm getBPins]] == 0 } {
    lappend problems "supply $supply has no block pin"
  }
}
verdict "routing layers M2 to M7, supply pins on M9" $problems

# outline
set problems {}
set aspect [expr {$die_x1 / $die_y1}]
if { abs($aspect - 5.0) > 0.05 } {
  lappend problems [format "die is %.1f by %.1f um, %.2f:1" $die_x1 $die_y1 $aspect]
}
verdict "outline 5:1" $problems

# utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if { [$master getType] eq "BLOCK" } {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "  cells %.0f um2, macros %.0f um2, core %.0f um2, utilization %.1f%%" \
  $cell_area $macro_area $core_area $utilization]
set problems {}
if { abs($utilization - $utilization_target) > $utilization_tolerance } {
  lappend problems [format "utilization %.1f%%, target %.1f%% +/- %.1f" \
    $utilization $utilization_target $utilization_tolerance]
}
verdict "utilization" $problems

# macros: plan order and orientation, flush with the south core edge
set problems {}
set macro_boxes {}
set lane 0
foreach slice [dict get $geometry lanes] {
  set previous_x1 [dict get $slice x0]
  foreach column $::wfe_columns {
    lassign $column wrapper master_name orient
    set name "u_lane$lane/$wrapper.u_ram"
    set inst [$block findInst $name]
    if { $inst == "NULL" } {
      lappend problems "$name is missing"
      continue
    }
    set box [$inst getBBox]
    lappend macro_boxes $box
    if { [[$inst getMaster] getName] ne $master_name } {
      lappend problems "$name is [[$inst getMaster] getName], not $master_name"
    }
    if { [$inst getOrient] ne $orient } {
      lappend problems "$name is [$inst getOrient], not $orient"
    }
    if { [$box yMin] != [$core yMin] } {
      lappend problems [format "%s stands at y %.3f, not on the core edge %.3f" \
        $name [um [$box yMin]] [um [$core yMin]]]
    }
    if { [um [$box xMin]] < $previous_x1 - 0.01 } {
      lappend problems "$name is out of order or outside lane $lane"
    }
    set previous_x1 [um [$box xMax]]
  }
  if { $previous_x1 > [dict get $slice x1] + 0.01 } {
    lappend problems "lane $lane macros pass the east end of the slice"
  }
  incr lane
}
verdict "macro order, orientation R0/MY and south edge" $problems

# keep-outs: no row within the halo of a macro, pin-side channels kept open
set problems {}
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach box $macro_boxes {
    if { [$row_box xMin] < [$box xMax] + $halo_x && [$box xMin] - $halo_x < [$row_box xMax] &&
         [$row_box yMin] < [$box yMax] + $halo_y && [$box yMin] - $halo_y < [$row_box yMax] } {
      lappend problems "row [$row getName] enters the keep-out of a macro"
      break
    }
  }
}
# Global placement leaves cells off the rows, some over the macros, so the
# cells are held to the keep-outs only once every cell stands on a row site.
set first_row [lindex [$block getRows] 0]
lassign [$first_row getOrigin] row_x row_y
set site_width [[$first_row getSite] getWidth]
set site_height [[$first_row getSite] getHeight]
set legalized 1
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" || ![$inst isPlaced] } {
    continue
  }
  lassign [$inst getLocation] x y
  if { ($x - $row_x) % $site_width != 0 || ($y - $row_y) % $site_height != 0 } {
    set legalized 0
    break
  }
}
if { !$legalized } {
  puts "  cells not checked against the macros: placement is not legalized"
}
foreach inst [$block getInsts] {
  if { !$legalized || [[$inst getMaster] getType] eq "BLOCK" || ![$inst isPlaced] } {
    continue
  }
  set cell [$inst getBBox]
  set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
  set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
  foreach box $macro_boxes {
    if { $x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax] } {
      lappend problems "cell [$inst getName] lies on a macro"
      break
    }
  }
}
if { [dict get $geometry channel] < 12.0 } {
  lappend problems [format "channels of %.2f um" [dict get $geometry channel]]
}
verdict "macro keep-outs" $problems

# pins: sides, lane slices, bit order, pitch
proc pin_center { bterm } {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set problems {}
set edges {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { [llength [$bterm getBPins]] == 0 } {
    lappend problems "$name is not placed"
    continue
  }
  lassign [pin_center $bterm] x y
  if { [regexp {^in([0-3])_} $name -> lane] } {
    set side north
  } elseif { [regexp {^out([0-3])_} $name -> lane] } {
    set side south
  } elseif { [regexp {^scan_|^test_mode$} $name] } {
    set side east
    set lane ""
  } else {
    set side west
    set lane ""
  }
  set actual [expr {$y >= $die_y1 - 0.5 ? "north" : $y <= 0.5 ? "south" :
    $x <= 0.5 ? "west" : $x >= $die_x1 - 0.5 ? "east" : "inside"}]
  if { $actual ne $side } {
    lappend problems "$name is on the $actual edge, not $side"
  }
  if { $lane ne "" } {
    set slice [lindex [dict get $geometry lanes] $lane]
    if { $x < [dict get $slice x0] || $x > [dict get $slice x1] } {
      lappend problems [format "%s at x %.2f is outside lane %d" $name $x $lane]
    }
  }
  dict lappend edges $side [list $name $x $y]
}
foreach side {north south west east} {
  set along [expr {$side in {north south} ? 1 : 2}]
  set pins [lsort -real -index $along [dict get $edges $side]]
  if { $side in {west east} } {
    set pins [lreverse $pins]
  }
  set pitch [dict get [list north $::wfe_north_pitch south $::wfe_south_pitch \
    west $::wfe_side_pitch east $::wfe_side_pitch] $side]
  set previous {}
  foreach pin $pins {
    lassign $pin name x y
    if { $previous ne "" } {
      lassign $previous previous_name previous_x previous_y
      set step [expr {abs($side in {north south} ? $x - $previous_x : $y - $previous_y)}]
      if { $step < $pitch - 0.002 } {
        lappend problems [format "%s and %s stand %.3f um apart" $previous_name $name $step]
      }
      if { [regexp {^(.*)\[(\d+)\]$} $name -> bus bit] &&
           [regexp {^(.*)\[(\d+)\]$} $previous_name -> previous_bus previous_bit] &&
           $bus eq $previous_bus } {
        if { $bit != $previous_bit + 1 } {
          lappend problems "$bus out of bit order at $previous_name, $name"
        }
        if { abs($step - $pitch) > 0.002 && $side ne "south" } {
          lappend problems [format "%s off pitch at %s, %.3f um" $bus $name $step]
        }
      }
    }
    set previous $pin
  }
}
verdict "pin sides, lanes, bit order and pitch" $problems

# scan chains
set problems {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [string match SDFH* $master_name] } {
    dict set scan_flops [$inst getName] ""
  } elseif { [regexp {^(DFF|DHL|DLL)} $master_name] } {
    lappend problems "[$inst getName] is $master_name, not a scan flop"
  }
}
set first_stages [synchroniser_first_stages [dict keys $scan_flops]]

# Loads of a net that continue a chain, through buffers and inverters.
proc chain_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master_name [[$inst getMaster] getName]
    if { [string match SDFH* $master_name] && $pin eq "SI" } {
      lappend loads $inst
    } elseif { [regexp {^(BUF|INV|HB)} $master_name] && $pin eq "A" } {
      set out [$inst findITerm Y]
      if { [$out getNet] != "NULL" } {
        lappend loads {*}[chain_loads [$out getNet]]
      }
    }
  }
  return $loads
}

proc reaches_port { net port } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getName] eq $port } {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [regexp {^(BUF|INV)} [[$inst getMaster] getName]] &&
         [[$iterm getMTerm] getName] eq "A" && [[$inst findITerm Y] getNet] != "NULL" } {
      if { [reaches_port [[$inst findITerm Y] getNet] $port] } {
        return 1
      }
    }
  }
  return 0
}

for { set chain 0 } { $chain < 9 } { incr chain } {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if { $port == "NULL" || [$port getNet] == "NULL" } {
    lappend problems "scan_in\[$chain\] drives nothing"
    continue
  }
  set net [$port getNet]
  set length 0
  set last ""
  set domains {}
  while { 1 } {
    set loads [chain_loads $net]
    if { [llength $loads] == 0 } {
      break
    }
    if { [llength $loads] > 1 } {
      lappend problems "chain $chain forks after $length flops"
      break
    }
    set inst [lindex $loads 0]
    set name [$inst getName]
    if { ![dict exists $scan_flops $name] || [dict get $scan_flops $name] ne "" } {
      lappend problems "chain $chain meets $name twice or from another chain"
      break
    }
    dict set scan_flops $name $chain
    dict set domains [clock_source [$inst findITerm CLK]] 1
    if { $chain < 8 && [regexp {^u_lane([0-3])/} $name -> lane] && $lane != $chain / 2 } {
      lappend problems "chain $chain runs through lane $lane at $name"
    }
    incr length
    set last $name
    set net [[$inst findITerm QN] getNet]
    if { $net == "NULL" } {
      break
    }
  }
  if { $length == 0 } {
    lappend problems "chain $chain has no flop on scan_in\[$chain\]"
    continue
  }
  if { $net == "NULL" || ![reaches_port $net "scan_out\[$chain\]"] } {
    lappend problems "chain $chain does not end on scan_out\[$chain\]"
  }
  if { [dict exists $first_stages $last] } {
    lappend problems "chain $chain ends on the synchroniser first stage $last"
  }
  set expected [expr {$chain < 8 ? "clk" : "pclk"}]
  if { [dict keys $domains] ne $expected } {
    lappend problems "chain $chain is clocked by [dict keys $domains], not $expected"
  }
  puts "  chain $chain: $length flops"
}
set unchained 0
dict for {name chain} $scan_flops {
  if { $chain eq "" } {
    incr unchained
  }
}
if { $unchained > 0 } {
  lappend problems "$unchained scan flops are on no chain"
}
verdict "nine scan chains from scan_in to scan_out" $problems

puts "check_floorplan: $::passed passed, $::failed failed"
exit [expr {$::failed > 0}]
