# Partition geometry shared by the lane and the top (um)

# block outline of the base floorplan and its core
set ::wfe_die {0 0 764.1 152.82}
set ::wfe_core {2.16 2.16 761.94 150.66}
set ::wfe_site 0.054
set ::wfe_row 0.27

# West strip, lane slots and the east strip along the top's core, west to
# east. The lanes stand in one row on the south core edge, and the north
# channel above them is 8.1 um deep: the late change's 4.59 um (17 rows)
# and 13 rows left after the cut.
# Every lane origin is a multiple of 0.432 um, the least common multiple of
# the 0.054 um site and the 0.048 um pitch of the M4 and M5 tracks. With a
# west strip of 19.98 um and gaps of 2.16 um, the lanes' pins fell a quarter
# pitch off the top's M5 tracks.
set ::wfe_west_strip 19.872
set ::wfe_lane_gap 2.376
set ::wfe_lane_width 181.224
set ::wfe_lane_height 140.4
set ::wfe_channel 8.1
set ::wfe_cut 4.59

# the lane's core inside its outline
set ::wfe_lane_margin 0.54

# The top's M8 straps, VDD then VSS in each pitch, from the south core edge,
# which both outlines share. The offset is to the first strap's centre line. The lanes stand on that edge, so the vias to
# their M7 supply pins fall on the same lane coordinates in both outlines.
set ::wfe_supply_width 1.6
set ::wfe_supply_spacing 1.6
set ::wfe_supply_pitch 10.8
set ::wfe_supply_offset 2.0

# between macros that stand back to back
set ::wfe_back_gap 1.08

# pin pitches
set ::wfe_north_pitch 0.960
set ::wfe_south_pitch 0.384
set ::wfe_side_pitch 0.576
set ::wfe_pin_length 0.240
set ::wfe_pin_width 0.024
set ::wfe_pin_track_offset 0.012
set ::wfe_pin_track_pitch 0.048

# Macro columns of one lane, west to east. Each pair faces its channel with
# the pin edge, so the west macro is mirrored.
set ::wfe_columns {
  {u_rowbuf_cur   fakeram_256x128    MY}
  {u_delay        fakeregfile_128x64 R0}
  {u_rowbuf_end   fakeram_256x128    MY}
  {u_rowbuf_start fakeram_256x128    R0}
  {u_front_even   fakeram_256x128    MY}
  {u_front_odd    fakeram_256x128    R0}
}

proc wfe_snap { value { grid 0.054 } } {
  return [expr {round($value / $grid) * $grid}]
}

proc wfe_on_track { value } {
  set offset $::wfe_pin_track_offset
  set pitch $::wfe_pin_track_pitch
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# lower left corner of lane K in the top
proc wfe_lane_origin { lane } {
  set x [expr {[lindex $::wfe_core 0] + $::wfe_west_strip \
    + $lane * ($::wfe_lane_width + $::wfe_lane_gap)}]
  set y [lindex $::wfe_core 1]
  foreach value [list $x $y] {
    set steps [expr {$value / 0.432}]
    if { abs($steps - round($steps)) > 1e-6 } {
      error "lane $lane origin $x $y is off the common site and track grid"
    }
  }
  return [list $x $y]
}

proc wfe_lane_core { } {
  set m $::wfe_lane_margin
  return [list $m $m [expr {$::wfe_lane_width - $m}] [expr {$::wfe_lane_height - $m}]]
}

# Macro spots and channels in lane coordinates, from the macro sizes in
# microns. Three channels and three back-to-back gaps, the last gap split
# between the two ends of the lane.
proc wfe_lane_columns { sizes } {
  lassign [wfe_lane_core] x0 y0 x1 y1
  set macro_width 0.0
  set macro_height 0.0
  foreach column $::wfe_columns {
    lassign [dict get $sizes [lindex $column 1]] width height
    set macro_width [expr {$macro_width + $width}]
    set macro_height [expr {max($macro_height, $height)}]
  }
  set channel [expr {($x1 - $x0 - $macro_width - 3 * $::wfe_back_gap) / 3.0}]
  if { $channel < 10.0 } {
    error "channels of [format %.2f $channel] um leave no room for the lane logic"
  }

  set x [expr {$x0 + $::wfe_back_gap / 2.0}]
  set macros {}
  set channels {}
  set index 0
  foreach column $::wfe_columns {
    lassign $column name master orient
    lassign [dict get $sizes $master] width height
    dict set macros $name [list [wfe_snap $x] $y0 $orient $width]
    set x [expr {$x + $width}]
    if { $index % 2 == 0 } {
      lappend channels [list $x [expr {$x + $channel}]]
      set x [expr {$x + $channel}]
    } else {
      set x [expr {$x + $::wfe_back_gap}]
    }
    incr index
  }
  return [dict create macros $macros channels $channels channel $channel \
    macro_top [expr {$y0 + $macro_height}]]
}

# Lane pins in lane coordinates: {name layer x y}, the centre of each pin.
# Rows enter over the middle of the lane on the north edge, with the clock,
# reset, scan and status pins west of them. Results leave in the three
# channels on the south edge. The configuration enters on the west edge and
# leaves on the east edge at the same heights, so neighbouring lanes line up.
# buses: dict of bus name to width (0 for a single bit).
proc wfe_lane_pins { channels buses } {
  set pins {}
  set half [expr {$::wfe_pin_length / 2.0}]
  set north_y [expr {$::wfe_lane_height - $half}]

  set rows [wfe_bits $buses {in_valid in_ready in_key in_value in_index in_flags}]
  set span [expr {([llength $rows] - 1) * $::wfe_north_pitch}]
  set x [wfe_on_track [expr {($::wfe_lane_width - $span) / 2.0}]]
  set row_x0 $x
  foreach name $rows {
    lappend pins [list $name M5 $x $north_y]
    set x [expr {$x + $::wfe_north_pitch}]
  }

  set controls [wfe_bits $buses {clk rst scan_en scan_in scan_out busy loaded \
    ev_wide ev_index_error ev_overflow}]
  set x [expr {$row_x0 - 2.0 * $::wfe_north_pitch}]
  foreach name [lreverse $controls] {
    lappend pins [list $name M5 $x $north_y]
    set x [expr {$x - $::wfe_north_pitch}]
  }

  set results [wfe_bits $buses {out_valid out_ready out_index out_agg \
    out_offset_value out_flags}]
  set share [expr {int(ceil([llength $results] / 3.0))}]
  set first 0
  foreach channel $channels {
    lassign $channel x0 x1
    set group [lrange $results $first [expr {$first + $share - 1}]]
    set span [expr {([llength $group] - 1) * $::wfe_south_pitch}]
    set x [wfe_on_track [expr {($x0 + $x1 - $span) / 2.0}]]
    foreach name $group {
      lappend pins [list $name M5 $x $half]
      set x [expr {$x + $::wfe_south_pitch}]
    }
    incr first $share
  }

  set west [wfe_bits $buses {cfg_in_valid cfg_in_data}]
  set east [wfe_bits $buses {cfg_out_valid cfg_out_data}]
  set y [wfe_on_track [expr {$::wfe_lane_height - 4.0}]]
  foreach in_name $west out_name $east {
    lappend pins [list $in_name M4 $half $y]
    lappend pins [list $out_name M4 [expr {$::wfe_lane_width - $half}] $y]
    set y [expr {$y - $::wfe_side_pitch}]
  }
  return $pins
}

# bus members in bit order, one bus after the other as listed
proc wfe_bits { buses names } {
  set bits {}
  foreach name $names {
    if { ![dict exists $buses $name] } {
      error "no port named $name"
    }
    set width [dict get $buses $name]
    if { $width == 0 } {
      lappend bits $name
    } else {
      for { set bit 0 } { $bit < $width } { incr bit } {
        lappend bits "$name\[$bit\]"
      }
    }
  }
  return $bits
}

# The top's M8 straps across a lane, in lane coordinates: {net y0 y1}
proc wfe_lane_supply_straps { } {
  set straps {}
  set step [expr {$::wfe_supply_width + $::wfe_supply_spacing}]
  set first [expr {$::wfe_supply_offset - $::wfe_supply_width / 2.0}]
  for { set y $first } { $y + $::wfe_supply_width <= $::wfe_lane_height } \
      { set y [expr {$y + $::wfe_supply_pitch}] } {
    lappend straps [list VDD $y [expr {$y + $::wfe_supply_width}]]
    if { $y + $step + $::wfe_supply_width <= $::wfe_lane_height } {
      lappend straps [list VSS [expr {$y + $step}] [expr {$y + $step + $::wfe_supply_width}]]
    }
  }
  return $straps
}
