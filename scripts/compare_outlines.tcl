# Pin coordinates of the cut outline against the base outline

set ::failures {}
proc fail { message } {
  lappend ::failures $message
  puts "FAIL $message"
}

proc stop { message } {
  puts "FAIL $message"
  puts "COMPARE OUTLINES FAIL"
  exit 1
}

foreach name {WFE_BASE_ODB WFE_CUT_ODB WFE_BASE_PINS WFE_CUT_PINS} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    stop "$name names no file"
  }
}
set cut_um 4.59

proc read_block { path } {
  set db [odb::dbDatabase_create]
  if { [catch { odb::read_db $db $path } message] || [$db getChip] == "NULL" } {
    stop "$path not read as a database ($message)"
  }
  return [[$db getChip] getBlock]
}

# Signal pins by name: layer and box in database units
proc block_pins { block } {
  set pins [dict create]
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if { [llength $boxes] != 1 } {
      fail "[$bterm getName] has [llength $boxes] pin shapes, not one"
      continue
    }
    dict set pins [$bterm getName] [lindex $boxes 0]
  }
  return $pins
}

# place_pin lines of a pin file: layer, centre and size in um
proc file_pins { path } {
  if { [catch { open $path } channel] } {
    stop "pin file $path not read"
  }
  set pins [dict create]
  set number 0
  while { [gets $channel line] >= 0 } {
    incr number
    if { [regexp {^\s*(#.*)?$} $line] } {
      continue
    }
    if { ![regexp {^place_pin -pin_name \{([^\}]+)\} -layer (\S+) -location \{(\S+) (\S+)\} -pin_size \{(\S+) (\S+)\}$} \
        $line -> name layer x y width height] } {
      close $channel
      stop "$path line $number is not a place_pin line: $line"
    }
    dict set pins $name [list $layer $x $y $width $height]
  }
  close $channel
  return $pins
}

proc edge_of { box die } {
  lassign $box layer x0 y0 x1 y1
  lassign $die dx0 dy0 dx1 dy1
  if { $y1 == $dy1 } {
    return north
  }
  if { $y0 == $dy0 } {
    return south
  }
  if { $x0 == $dx0 } {
    return west
  }
  if { $x1 == $dx1 } {
    return east
  }
  return none
}

proc um { value } {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

set base_block [read_block $::env(WFE_BASE_ODB)]
set cut_block [read_block $::env(WFE_CUT_ODB)]
set ::dbu [$base_block getDbUnitsPerMicron]
if { [$cut_block getDbUnitsPerMicron] != $::dbu } {
  stop "the databases have different units"
}
set cut [expr {round($cut_um * $::dbu)}]

set dies {}
foreach label {base cut} block [list $base_block $cut_block] {
  set box [$block getDieArea]
  dict set dies $label [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
lassign [dict get $dies base] bx0 by0 bx1 by1
lassign [dict get $dies cut] cx0 cy0 cx1 cy1
puts "die base ([um $bx0] [um $by0]) to ([um $bx1] [um $by1]), cut ([um $cx0] [um $cy0]) to ([um $cx1] [um $cy1])"
if { $cx0 != $bx0 || $cy0 != $by0 || $cx1 != $bx1 || $by1 - $cy1 != $cut } {
  fail "the cut die is not the base die with its north edge [format %.3f $cut_um] um lower"
}

set pins [dict create base [block_pins $base_block] cut [block_pins $cut_block]]

# each database against its own pin file
foreach label {base cut} file [list $::env(WFE_BASE_PINS) $::env(WFE_CUT_PINS)] {
  set listed [file_pins $file]
  set placed [dict get $pins $label]
  if { [dict size $listed] != [dict size $placed] } {
    fail "$label: the pin file lists [dict size $listed] pins, the database has [dict size $placed]"
  }
  dict for {name entry} $listed {
    if { ![dict exists $placed $name] } {
      fail "$label: $name is in the pin file but not in the database"
      continue
    }
    lassign $entry layer x y width height
    lassign [dict get $placed $name] placed_layer x0 y0 x1 y1
    set expected [list $layer \
      [expr {round(($x - $width / 2.0) * $::dbu)}] [expr {round(($y - $height / 2.0) * $::dbu)}] \
      [expr {round(($x + $width / 2.0) * $::dbu)}] [expr {round(($y + $height / 2.0) * $::dbu)}]]
    if { $expected ne [list $placed_layer $x0 $y0 $x1 $y1] } {
      fail "$label: $name is $placed_layer ([um $x0] [um $y0]) to ([um $x1] [um $y1]), the pin file has $layer at ([format %.3f $x] [format %.3f $y])"
    }
  }
  puts "$label: [dict size $listed] pins in the pin file"
}

# edges and the north order
set base_pins [dict get $pins base]
set cut_pins [dict get $pins cut]
dict for {name box} $cut_pins {
  if { ![dict exists $base_pins $name] } {
    fail "$name is a pin of the cut outline only"
  }
}
set count [dict create north 0 south 0 west 0 east 0]
set worst [dict create north 0 south 0 west 0 east 0]
set north_base {}
set north_cut {}
dict for {name box} $base_pins {
  set edge [edge_of $box [dict get $dies base]]
  if { $edge eq "none" } {
    fail "$name lies on no edge of the base outline"
    continue
  }
  if { ![dict exists $cut_pins $name] } {
    fail "$name is a pin of the base outline only"
    continue
  }
  set cut_box [dict get $cut_pins $name]
  set cut_edge [edge_of $cut_box [dict get $dies cut]]
  if { $cut_edge ne $edge } {
    fail "$name is on the $edge edge of the base outline and the $cut_edge edge of the cut"
  }
  dict incr count $edge
  lassign $box layer x0 y0 x1 y1
  lassign $cut_box cut_layer cut_x0 cut_y0 cut_x1 cut_y1
  set shift [expr {$edge eq "north" ? $cut : 0}]
  set difference [expr {max(abs($cut_x0 - $x0), abs($cut_x1 - $x1), \
    abs($cut_y0 - ($y0 - $shift)), abs($cut_y1 - ($y1 - $shift)))}]
  if { $difference > [dict get $worst $edge] } {
    dict set worst $edge $difference
  }
  if { $difference != 0 } {
    fail "$name ($edge) moved by [um $difference] um: base ([um $x0] [um $y0]), cut ([um $cut_x0] [um $cut_y0])"
  }
  if { $cut_layer ne $layer } {
    fail "$name ($edge) is on $layer in the base outline and $cut_layer in the cut"
  }
  if { $edge eq "north" } {
    lappend north_base [list $x0 $name]
    lappend north_cut [list $cut_x0 $name]
  }
}

set base_order [lmap entry [lsort -integer -index 0 $north_base] { lindex $entry 1 }]
set cut_order [lmap entry [lsort -integer -index 0 $north_cut] { lindex $entry 1 }]
if { $base_order ne $cut_order } {
  fail "the north pins are not in the same order west to east"
}

foreach edge {north south west east} {
  set rule [expr {$edge eq "north" ? "lowered by [format %.3f $cut_um] um" : "unchanged"}]
  puts [format "%-5s %3d pins, %s, worst difference %s um" $edge [dict get $count $edge] $rule \
    [um [dict get $worst $edge]]]
}
if { [dict get $count north] == 0 || [dict get $count south] == 0 ||
     [dict get $count west] == 0 || [dict get $count east] == 0 } {
  fail "an edge has no pins"
}

if { [llength $::failures] > 0 } {
  puts "COMPARE OUTLINES FAIL ([llength $::failures] differences)"
  exit 1
}
puts "COMPARE OUTLINES PASS"
