# Pins of a database against the pin file (make check-pins)

source [file join [file dirname [info script]] .. flow geometry.tcl]

set ::passed 0
set ::failed 0
proc verdict { name problems } {
  if { [llength $problems] == 0 } {
    incr ::passed
    puts "PASS $name"
  } else {
    incr ::failed
    puts "FAIL $name"
    foreach problem $problems {
      puts "  $problem"
    }
  }
}

proc stop { message } {
  puts "FAIL $message"
  exit 1
}

proc um { value } {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# Signal ports by name, each with its pin shapes as {layer x0 y0 x1 y1}.
proc port_shapes { block } {
  set ports [dict create]
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set ports [$bterm getName] [lsort $shapes]
  }
  return $ports
}

proc expected_edge { name } {
  if { [regexp {^in[0-3]_} $name] } {
    return north
  }
  if { [regexp {^out[0-3]_} $name] } {
    return south
  }
  if { [regexp {^(scan_en|test_mode|scan_in\[\d+\]|scan_out\[\d+\])$} $name] } {
    return east
  }
  if { [regexp {^(clk|rst_n|pclk|presetn|psel|penable|pwrite|pready|pslverr|irq)$} $name] ||
       [regexp {^(paddr|pwdata|prdata)\[\d+\]$} $name] } {
    return west
  }
  return none
}

if { ![info exists ::env(WFE_ODB)] } {
  stop "WFE_ODB names no database"
}
if { [catch { read_db $::env(WFE_ODB) } message] } {
  stop "$::env(WFE_ODB) not read ($message)"
}
set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set ports [port_shapes $block]
if { [dict size $ports] == 0 } {
  stop "$::env(WFE_ODB) has no signal ports"
}

# pin file
if { ![info exists ::env(WFE_PIN_FILE)] } {
  stop "WFE_PIN_FILE names no pin file"
}
if { [catch { open $::env(WFE_PIN_FILE) r } channel] } {
  stop "$::env(WFE_PIN_FILE) not read"
}
set lines [split [read $channel] "\n"]
close $channel

# File entries keep the centre doubled, so that a box of odd size still
# compares exactly in database units.
set problems {}
set entries [dict create]
set number 0
set line_pattern {^place_pin -pin_name \{([^{}]+)\} -layer (\S+) -location \{(\S+) (\S+)\} -pin_size \{(\S+) (\S+)\}$}
foreach line $lines {
  incr number
  set text [string trim $line]
  if { $text eq "" || [string index $text 0] eq "#" } {
    continue
  }
  if { ![regexp $line_pattern $text -> name layer x y width height] ||
       ![string is double -strict $x] || ![string is double -strict $y] ||
       ![string is double -strict $width] || ![string is double -strict $height] } {
    lappend problems "line $number not read: $text"
    continue
  }
  if { [dict exists $entries $name] } {
    lappend problems "$name on line [dict get $entries $name line] and again on line $number"
    continue
  }
  dict set entries $name [dict create line $number layer $layer \
    x2 [expr {round(2.0 * $x * $::dbu)}] y2 [expr {round(2.0 * $y * $::dbu)}] \
    width [expr {round($width * $::dbu)}] height [expr {round($height * $::dbu)}]]
}
foreach name [dict keys $ports] {
  if { ![dict exists $entries $name] } {
    lappend problems "$name is not in the pin file"
  }
}
foreach name [dict keys $entries] {
  if { ![dict exists $ports $name] } {
    lappend problems "$name in the pin file is no port of the design"
  }
}
puts "ports: [dict size $ports] in the database, [dict size $entries] in the pin file"
verdict "pin file read, every port once" $problems

# database against the file
set problems {}
dict for {name entry} $entries {
  if { ![dict exists $ports $name] } {
    continue
  }
  set shapes [dict get $ports $name]
  set layer [dict get $entry layer]
  set x2 [dict get $entry x2]
  set y2 [dict get $entry y2]
  set width [dict get $entry width]
  set height [dict get $entry height]
  set wanted [format "%s at (%s %s), %s x %s um" $layer [um [expr {$x2 / 2.0}]] \
    [um [expr {$y2 / 2.0}]] [um $width] [um $height]]
  if { [llength $shapes] != 1 } {
    lappend problems "$name has [llength $shapes] pin shapes in the database, the pin file has $wanted"
    continue
  }
  lassign [lindex $shapes 0] actual_layer x0 y0 x1 y1
  if { $actual_layer ne $layer || $x0 + $x1 != $x2 || $y0 + $y1 != $y2 ||
       $x1 - $x0 != $width || $y1 - $y0 != $height } {
    lappend problems [format "%s is %s at (%s %s), %s x %s um in the database, the pin file has %s" \
      $name $actual_layer [um [expr {($x0 + $x1) / 2.0}]] [um [expr {($y0 + $y1) / 2.0}]] \
      [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]] $wanted]
  }
}
verdict "database pins at the pin file's layer, position and size" $problems

# edges of the pin file
set problems {}
set edges [dict create north {} south {} west {} east {}]
dict for {name entry} $entries {
  # A pin lies inside the die with its outer end on the edge.
  set x2 [dict get $entry x2]
  set y2 [dict get $entry y2]
  set width [dict get $entry width]
  set height [dict get $entry height]
  if { $y2 + $height == 2 * [$die yMax] } {
    set actual north
  } elseif { $y2 - $height == 2 * [$die yMin] } {
    set actual south
  } elseif { $x2 - $width == 2 * [$die xMin] } {
    set actual west
  } elseif { $x2 + $width == 2 * [$die xMax] } {
    set actual east
  } else {
    set actual inside
  }
  set edge [expected_edge $name]
  if { $edge eq "none" } {
    lappend problems "$name belongs to no edge"
  } elseif { $actual eq "inside" } {
    lappend problems "$name does not lie inside the die with one end on its edge"
  } elseif { $actual ne $edge } {
    lappend problems "$name is on the $actual edge, not the $edge edge"
  }
  if { $actual in {north south west east} } {
    dict lappend edges $actual $name
  }
}
verdict "pin file edges: in* north, out* south, clocks, resets, APB and irq west, scan east" $problems

# Position along an edge, doubled: west to east on the north and south edges,
# north to south on the west and east edges, as the bits run.
proc along { entries name edge } {
  if { $edge in {north south} } {
    return [dict get $entries $name x2]
  }
  return [expr {-[dict get $entries $name y2]}]
}

# lanes west to east
set problems {}
foreach edge {north south} prefix {in out} {
  for { set lane 0 } { $lane < 3 } { incr lane } {
    set this_lane {}
    set next_lane {}
    foreach name [dict get $edges $edge] {
      if { [string match "${prefix}${lane}_*" $name] } {
        lappend this_lane [along $entries $name $edge]
      } elseif { [string match "${prefix}[expr {$lane + 1}]_*" $name] } {
        lappend next_lane [along $entries $name $edge]
      }
    }
    if { [llength $this_lane] > 0 && [llength $next_lane] > 0 &&
         [tcl::mathfunc::max {*}$this_lane] >= [tcl::mathfunc::min {*}$next_lane] } {
      lappend problems "${prefix}${lane}_* and ${prefix}[expr {$lane + 1}]_* overlap on the $edge edge"
    }
  }
}

# Results are spread over the three channels of their lane, so a bus may
# cross from one channel to the next off pitch.
set channels {}
foreach slice [dict get [wfe_geometry] lanes] {
  foreach channel [dict get $slice channels] {
    lassign $channel x0 x1
    lappend channels [list [expr {round(2.0 * $x0 * $::dbu)}] [expr {round(2.0 * $x1 * $::dbu)}]]
  }
}
proc channel_of { x2 } {
  set index 0
  foreach channel $::channels {
    lassign $channel x0 x1
    if { $x2 >= $x0 && $x2 <= $x1 } {
      return $index
    }
    incr index
  }
  return -1
}

# bits in order, at one pitch a bus
set pitches [dict create north $::wfe_north_pitch south $::wfe_south_pitch \
  west $::wfe_side_pitch east $::wfe_side_pitch]
set words {north {west east} south {west east} west {north south} east {north south}}
set bus_counts {}
foreach edge {north south west east} {
  set buses [dict create]
  foreach name [dict get $edges $edge] {
    if { [regexp {^(.*)\[(\d+)\]$} $name -> bus bit] } {
      dict lappend buses $bus [list $bit $name [along $entries $name $edge]]
    }
  }
  lappend bus_counts "[dict size $buses] $edge"
  set pitch2 [expr {round(2.0 * [dict get $pitches $edge] * $::dbu)}]
  lassign [dict get $words $edge] before after
  dict for {bus members} $buses {
    set members [lsort -integer -index 2 $members]
    set steps [dict create]
    for { set index 1 } { $index < [llength $members] } { incr index } {
      lassign [lindex $members [expr {$index - 1}]] previous_bit previous_name previous_position
      lassign [lindex $members $index] bit name position
      if { $bit < $previous_bit } {
        lappend problems "$previous_name lies $before of $name"
      }
      dict incr steps [expr {$position - $previous_position}]
    }
    if { [dict size $steps] == 0 } {
      continue
    }

    # The bus pitch is its most common step, a whole number of edge pitches.
    set bus_step [lindex [lsort -stride 2 -index 1 -integer -decreasing $steps] 0]
    if { $bus_step <= 0 || $bus_step % $pitch2 != 0 } {
      lappend problems [format "%s steps %s um, not a multiple of the %s edge pitch of %.3f um" \
        $bus [um [expr {$bus_step / 2.0}]] $edge [dict get $pitches $edge]]
    }
    for { set index 1 } { $index < [llength $members] } { incr index } {
      lassign [lindex $members [expr {$index - 1}]] previous_bit previous_name previous_position
      lassign [lindex $members $index] bit name position
      set step [expr {$position - $previous_position}]
      if { $step == $bus_step } {
        continue
      }
      if { $edge eq "south" && [channel_of $previous_position] != [channel_of $position] &&
           [channel_of $previous_position] >= 0 && [channel_of $position] >= 0 } {
        continue
      }
      lappend problems "$previous_name to $name [um [expr {$step / 2.0}]] um, $bus pitch [um [expr {$bus_step / 2.0}]] um"
    }
  }
}
puts "buses: [join $bus_counts {, }]"
verdict "pin file order: lanes west to east, bus bits in order at a fixed pitch" $problems

puts "check_pins: $::passed passed, $::failed failed"
exit [expr {$::failed > 0}]
