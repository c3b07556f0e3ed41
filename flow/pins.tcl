# Pin file: rows on the north edge, results on the south edge under their own
# lane's channels, clocks, resets and APB on the west edge, scan on the east

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_x1 [expr {double([$die xMax]) / $dbu}]
set die_y1 [expr {double([$die yMax]) / $dbu}]
set geometry [wfe_geometry]

# ORFS sources this file inside a procedure, so the state that the procedures
# below share is global.
set ::pin_length 0.240
set ::pin_width 0.024
set ::pin_track_offset 0.012
set ::pin_track_pitch 0.048
set ::pins_placed {}
set ::pin_lines {}

proc on_track { value offset pitch } {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# Bus members in bit order, one bus after the other as listed.
proc bus_pins { buses } {
  set block [ord::get_db_block]
  set pins {}
  foreach bus $buses {
    set members {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if { $name eq $bus } {
        lappend members [list -1 $name]
      } elseif { [regexp {^(.*)\[(\d+)\]$} $name -> base bit] && $base eq $bus } {
        lappend members [list $bit $name]
      }
    }
    if { [llength $members] == 0 } {
      error "no port named $bus"
    }
    foreach member [lsort -integer -index 0 $members] {
      lappend pins [lindex $member 1]
    }
  }
  return $pins
}

# The location is the pin's centre, so each edge passes a centre half a pin
# length inside the die, and the pin ends on the edge.
proc add_pin { name layer x y } {
  if { [dict exists $::pins_placed $name] } {
    error "port $name placed twice"
  }
  dict set ::pins_placed $name 1
  if { $layer eq "M5" } {
    set size [list $::pin_width $::pin_length]
  } else {
    set size [list $::pin_length $::pin_width]
  }
  lappend ::pin_lines [format "place_pin -pin_name {%s} -layer %s -location {%.3f %.3f} -pin_size {%.3f %.3f}" \
    $name $layer $x $y {*}$size]
}

# Pins in a row centred on center, west to east.
proc add_row { pins layer center y pitch } {
  set start [expr {$center - ([llength $pins] - 1) * $pitch / 2.0}]
  set start [on_track $start $::pin_track_offset $::pin_track_pitch]
  set index 0
  foreach name $pins {
    add_pin $name $layer [expr {$start + $index * $pitch}] $y
    incr index
  }
}

# Pins in a column from y_top down.
proc add_column { pins layer x y_top pitch } {
  set y [on_track $y_top $::pin_track_offset $::pin_track_pitch]
  foreach name $pins {
    add_pin $name $layer $x $y
    set y [expr {$y - $pitch}]
  }
}

# north and south, lane by lane
set lane 0
foreach slice [dict get $geometry lanes] {
  set rows [bus_pins [list in${lane}_valid in${lane}_ready in${lane}_key \
    in${lane}_value in${lane}_index in${lane}_flags]]
  set center [expr {([dict get $slice x0] + [dict get $slice x1]) / 2.0}]
  add_row $rows M5 $center [expr {$die_y1 - $::pin_length / 2.0}] $::wfe_north_pitch

  # results split evenly over the three channels of the lane
  set results [bus_pins [list out${lane}_valid out${lane}_ready out${lane}_index \
    out${lane}_agg out${lane}_offset_value out${lane}_flags]]
  set share [expr {int(ceil([llength $results] / 3.0))}]
  set first 0
  foreach channel [dict get $slice channels] {
    lassign $channel x0 x1
    set group [lrange $results $first [expr {$first + $share - 1}]]
    add_row $group M5 [expr {($x0 + $x1) / 2.0}] [expr {$::pin_length / 2.0}] \
      $::wfe_south_pitch
    incr first $share
  }
  incr lane
}

# west: the clock enters in the north band, above the macros
set west [bus_pins {clk rst_n pclk presetn psel penable pwrite paddr pwdata \
  prdata pready pslverr irq}]
set west_top [expr {$die_y1 - 8.0}]
set west_bottom [expr {$west_top - ([llength $west] - 1) * $::wfe_side_pitch}]
if { $west_bottom < 1.0 } {
  error "west pins do not fit at a pitch of $::wfe_side_pitch um"
}
if { $west_top - 2 * $::wfe_side_pitch < [dict get $geometry macro_top] } {
  error "clk and rst_n would enter beside the macros"
}
add_column $west M4 [expr {$::pin_length / 2.0}] $west_top $::wfe_side_pitch

# east: chain inputs and outputs in chain order
set east [bus_pins {scan_en test_mode}]
for { set chain 0 } { $chain < 9 } { incr chain } {
  lappend east "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set east_top [expr {$die_y1 / 2.0 + ([llength $east] - 1) * $::wfe_side_pitch / 2.0}]
add_column $east M4 [expr {$die_x1 - $::pin_length / 2.0}] $east_top $::wfe_side_pitch

# every port once
foreach bterm [$block getBTerms] {
  if { ![dict exists $::pins_placed [$bterm getName]] } {
    error "port [$bterm getName] has no place in the pin file"
  }
}

set pin_file [file join $::env(RESULTS_DIR) wfe.pins]
set out [open $pin_file w]
puts $out "# Compass-WFE pin file, written by flow/pins.tcl"
puts $out [join $::pin_lines "\n"]
close $out
source $pin_file
puts "Placed [dict size $::pins_placed] pins from $pin_file"
