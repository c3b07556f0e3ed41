# Lane slices, macro columns and channels, from the core box and the macro sizes

# west end: clock and reset entry, APB registers, crossings, configuration root
set ::wfe_west_end 20.0
# east end: scan ports
set ::wfe_east_end 8.0
# between macros that stand back to back
set ::wfe_back_gap 1.08
set ::wfe_site 0.054

# pin pitches
set ::wfe_north_pitch 0.960
set ::wfe_south_pitch 0.384
set ::wfe_side_pitch 1.056

# Macro columns of one slice, west to east. Each pair faces its channel with
# the pin edge, so the west macro is mirrored.
set ::wfe_columns {
  {u_rowbuf_cur   fakeram_256x128    MY}
  {u_delay        fakeregfile_128x64 R0}
  {u_rowbuf_end   fakeram_256x128    MY}
  {u_rowbuf_start fakeram_256x128    R0}
  {u_front_even   fakeram_256x128    MY}
  {u_front_odd    fakeram_256x128    R0}
}

proc wfe_snap { value } {
  set site $::wfe_site
  return [expr {round($value / $site) * $site}]
}

proc wfe_geometry { } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set x0 [expr {double([$core xMin]) / $dbu}]
  set y0 [expr {double([$core yMin]) / $dbu}]
  set x1 [expr {double([$core xMax]) / $dbu}]
  set y1 [expr {double([$core yMax]) / $dbu}]

  set widths {}
  set macro_width 0.0
  set macro_height 0.0
  foreach column $::wfe_columns {
    lassign $column name master_name orient
    set master [$db findMaster $master_name]
    if { $master == "NULL" } {
      error "macro master $master_name is not loaded"
    }
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    dict set widths $name $width
    set macro_width [expr {$macro_width + $width}]
    set macro_height [expr {max($macro_height, $height)}]
  }

  # Three channels and three back-to-back gaps per slice, the last one shared
  # with the next slice.
  set slice [expr {($x1 - $x0 - $::wfe_west_end - $::wfe_east_end) / 4.0}]
  set channel [expr {($slice - $macro_width - 3 * $::wfe_back_gap) / 3.0}]
  if { $channel < 10.0 } {
    error "channels of [format %.2f $channel] um leave no room for the lane logic"
  }

  set lanes {}
  for { set lane 0 } { $lane < 4 } { incr lane } {
    set slice_x0 [expr {$x0 + $::wfe_west_end + $lane * $slice}]
    set x [expr {$slice_x0 + $::wfe_back_gap / 2.0}]
    set macros {}
    set channels {}
    set index 0
    foreach column $::wfe_columns {
      lassign $column name master_name orient
      set width [dict get $widths $name]
      set left [wfe_snap $x]
      dict set macros $name [list $left $y0 $orient $width]
      set x [expr {$x + $width}]
      if { $index % 2 == 0 } {
        lappend channels [list $x [expr {$x + $channel}]]
        set x [expr {$x + $channel}]
      } else {
        set x [expr {$x + $::wfe_back_gap}]
      }
      incr index
    }
    lappend lanes [dict create \
      x0 $slice_x0 x1 [expr {$slice_x0 + $slice}] \
      macros $macros channels $channels]
  }

  return [dict create x0 $x0 y0 $y0 x1 $x1 y1 $y1 \
    slice $slice channel $channel macro_top [expr {$y0 + $macro_height}] \
    lanes $lanes]
}
