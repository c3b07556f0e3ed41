# Floorplan and scan targets on the placed design and the flow's settings.
# Run through the flow of the level (make lane-check-floorplan for the lane,
# check-floorplan for the block) with WFE_ODB naming the database.

set level $::env(DESIGN_NAME)
source [file join [file dirname [info script]] .. flow scan.tcl]
if { $level eq "wfe_lane" } {
  source [file join [file dirname [info script]] .. flow partition.tcl]
} else {
  source [file join [file dirname [info script]] .. flow geometry.tcl]
}

read_db $::env(WFE_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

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

# The lane's grid ends on M7 and leaves M8 and M9 to the top's straps. The
# block's supply pins are on M9.
set supply_layer [expr {$level eq "wfe_lane" ? "M7" : "M9"}]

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
      set level_number [$layer getRoutingLevel]
      if { [$bterm getSigType] in {POWER GROUND} } {
        if { [$layer getName] ne $supply_layer } {
          lappend problems "supply pin [$bterm getName] on [$layer getName], not $supply_layer"
        }
      } elseif { $level_number < [lindex $signal_levels 0] || $level_number > [lindex $signal_levels 1] } {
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
if { $level eq "wfe_lane" } {
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if { $layer ne "NULL" && [$layer getName] in {M8 M9} } {
          lappend problems "[$net getName] has a shape on [$layer getName]"
          break
        }
      }
    }
  }
}
verdict "routing layers M2 to M7, supply pins on $supply_layer" $problems

if { $level eq "wfe_lane" } {
  # outline: one lane slot of the top, the core inside it by the margin
  set problems {}
  set expected_core [wfe_lane_core]
  set actual_die [list [um [$die xMin]] [um [$die yMin]] $die_x1 $die_y1]
  set actual_core [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
  foreach actual $actual_die expected [list 0 0 $::wfe_lane_width $::wfe_lane_height] {
    if { abs($actual - $expected) > 0.001 } {
      lappend problems [format "die is %.3f %.3f %.3f %.3f um, not the lane slot" {*}$actual_die]
      break
    }
  }
  foreach actual $actual_core expected $expected_core {
    if { abs($actual - $expected) > 0.001 } {
      lappend problems [format "core is %.3f %.3f %.3f %.3f um, not %.3f %.3f %.3f %.3f" \
        {*}$actual_core {*}$expected_core]
      break
    }
  }
  verdict [format "outline %.3f x %.3f um, core %.2f um inside" $::wfe_lane_width \
    $::wfe_lane_height $::wfe_lane_margin] $problems

  # The block's 50% counts cells and macros of both levels over the block's
  # core. Less the top's own cells, a quarter of it is one lane's share, so
  # the lane's figure follows from the two cores. The block's tolerance of
  # 1.5 points is shared out the same way.
  lassign $::wfe_core x0 y0 x1 y1
  set block_core_area [expr {($x1 - $x0) * ($y1 - $y0)}]
  lassign $expected_core x0 y0 x1 y1
  set lane_core_area [expr {($x1 - $x0) * ($y1 - $y0)}]
  set top_cell_area 300.0
  set utilization_target [expr {100.0 * (0.50 * $block_core_area - $top_cell_area) / 4.0 / $lane_core_area}]
  set utilization_tolerance [expr {100.0 * 0.015 * $block_core_area / 4.0 / $lane_core_area}]
} else {
  set geometry [wfe_geometry]

  # outline
  set problems {}
  set aspect [expr {$die_x1 / $die_y1}]
  if { abs($aspect - 5.0) > 0.05 } {
    lappend problems [format "die is %.1f by %.1f um, %.2f:1" $die_x1 $die_y1 $aspect]
  }
  verdict "outline 5:1" $problems


  # Macros and cells fill half the core. The reduced outline loses 3% of the
  # height and must stay at 56% or less, so with the macros at 18% of this core
  # a placed design at 51.5% leaves the cells 8.5% to grow through the clock
  # tree, hold repair and routing, the growth of a run that meets timing. The
  # same margin below keeps the outline from outgrowing the cells.
  set utilization_target 50.0
  set utilization_tolerance 1.5
}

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
verdict [format "utilization %.1f%% +/- %.1f" $utilization_target $utilization_tolerance] $problems

if { $level eq "wfe_lane" } {
  # macros: the spots of the partition geometry, flush with the south core edge
  set problems {}
  set sizes {}
  foreach column $::wfe_columns {
    set master [[ord::get_db] findMaster [lindex $column 1]]
    dict set sizes [lindex $column 1] [list [um [$master getWidth]] [um [$master getHeight]]]
  }
  set columns [wfe_lane_columns $sizes]
  # place_macro lifts a macro by up to one M4 track so that its pins sit on
  # the tracks, so each spot is held to that pitch.
  set track [um [[$tech findLayer M4] getPitch]]
  set macro_boxes {}
  set count 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] eq "BLOCK" } {
      incr count
    }
  }
  if { $count != [llength $::wfe_columns] } {
    lappend problems "$count macros, expected [llength $::wfe_columns]"
  }
  foreach column $::wfe_columns {
    lassign $column wrapper master_name orient
    set name "$wrapper.u_ram"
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
    if { ![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM" } {
      lappend problems "$name is [$inst getPlacementStatus]"
    }
    lassign [dict get [dict get $columns macros] $wrapper] x y
    set dx [expr {[um [$box xMin]] - $x}]
    set dy [expr {[um [$box yMin]] - $y}]
    if { abs($dx) > 0.001 || $dy < -0.001 || $dy > $track + 0.001 } {
      lappend problems [format "%s at %.3f %.3f, its spot is %.3f %.3f" \
        $name [um [$box xMin]] [um [$box yMin]] $x $y]
    }
  }
  verdict "six macros at their spots, R0/MY, on the south core edge" $problems
} else {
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

}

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
if { $level eq "wfe_lane" } {
  # channels between each facing pair, as the macros stand
  foreach {west east} {u_rowbuf_cur u_delay u_rowbuf_end u_rowbuf_start u_front_even u_front_odd} {
    set west_inst [$block findInst $west.u_ram]
    set east_inst [$block findInst $east.u_ram]
    if { $west_inst == "NULL" || $east_inst == "NULL" } {
      continue
    }
    set width [expr {[um [[$east_inst getBBox] xMin]] - [um [[$west_inst getBBox] xMax]]}]
    puts [format "  channel %s to %s: %.2f um" $west $east $width]
    if { $width < 10.0 } {
      lappend problems [format "channel %s to %s is %.2f um" $west $east $width]
    }
  }
} elseif { [dict get $geometry channel] < 12.0 } {
  lappend problems [format "channels of %.2f um" [dict get $geometry channel]]
}
verdict "macro keep-outs" $problems

proc pin_center { bterm } {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

if { $level eq "wfe_lane" } {
  # pins: each at the spot and on the layer that the partition geometry gives
  set problems {}
  set buses {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    set name [$bterm getName]
    if { [regexp {^(.*)\[(\d+)\]$} $name -> base bit] } {
      set width [expr {$bit + 1}]
      if { [dict exists $buses $base] } {
        set width [expr {max([dict get $buses $base], $width)}]
      }
      dict set buses $base $width
    } else {
      dict set buses $name 0
    }
  }
  set expected {}
  foreach pin [wfe_lane_pins [dict get $columns channels] $buses] {
    dict set expected [lindex $pin 0] [lrange $pin 1 end]
  }
  set edges [dict create north 0 south 0 west 0 east 0]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    if { [llength [$bterm getBPins]] == 0 } {
      lappend problems "$name is not placed"
      continue
    }
    if { ![dict exists $expected $name] } {
      lappend problems "$name has no spot in the partition geometry"
      continue
    }
    lassign [dict get $expected $name] layer x y
    lassign [pin_center $bterm] actual_x actual_y
    set actual_layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    if { $actual_layer ne $layer || abs($actual_x - $x) > 0.001 || abs($actual_y - $y) > 0.001 } {
      lappend problems [format "%s on %s at %.3f %.3f, not on %s at %.3f %.3f" \
        $name $actual_layer $actual_x $actual_y $layer $x $y]
    }
    set side [expr {$actual_y >= $die_y1 - 0.5 ? "north" : $actual_y <= 0.5 ? "south" :
      $actual_x <= 0.5 ? "west" : $actual_x >= $die_x1 - 0.5 ? "east" : "inside"}]
    dict incr edges $side
    dict unset expected $name
  }
  if { [dict size $expected] > 0 } {
    lappend problems "no port for [lindex [dict keys $expected] 0] of the partition geometry"
  }
  puts "  pins: [join [lmap {side count} $edges {format "%d %s" $count $side}] {, }]"
  verdict "pins at the partition geometry's spots" $problems
} else {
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

}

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

# The lane carries two chains, both on clk, west half and east half. The
# block carries nine, two a lane and chain 8 on pclk.
set chain_count [expr {$level eq "wfe_lane" ? 2 : 9}]
set lengths {}
set mean_x {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if { $port == "NULL" || [$port getNet] == "NULL" } {
    lappend problems "scan_in\[$chain\] drives nothing"
    continue
  }
  set net [$port getNet]
  set length 0
  set sum_x 0.0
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
    if { $level ne "wfe_lane" && $chain < 8 && [regexp {^u_lane([0-3])/} $name -> lane] && $lane != $chain / 2 } {
      lappend problems "chain $chain runs through lane $lane at $name"
    }
    incr length
    set sum_x [expr {$sum_x + [um [lindex [$inst getLocation] 0]]}]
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
  lappend lengths $length
  lappend mean_x [expr {$sum_x / $length}]
  if { [dict keys $domains] ne $expected } {
    lappend problems "chain $chain is clocked by [dict keys $domains], not $expected"
  }
  puts [format "  chain %d: %d flops, mean x %.1f um" $chain $length [lindex $mean_x end]]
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
if { $level eq "wfe_lane" && [llength $lengths] == 2 } {
  if { abs([lindex $lengths 0] - [lindex $lengths 1]) > 1 } {
    lappend problems "chains of $lengths flops are not split at the middle"
  }
  if { [lindex $mean_x 0] >= [lindex $mean_x 1] } {
    lappend problems "chain 0 does not hold the west half of the lane"
  }
}
verdict "$chain_count scan chains from scan_in to scan_out" $problems

puts "check_floorplan: $::passed passed, $::failed failed"
exit [expr {$::failed > 0}]
