# Placed design and pin file with one result pin moved east by a track and two
# bits of an input bus swapped, for scripts/check_pins.tcl to fail on. The
# misses are listed in pins_bad.expected.

read_db $::env(WFE_ODB)
set block [ord::get_db_block]

proc pin_box { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc set_pin_box { name shape } {
  set bterm [[ord::get_db_block] findBTerm $name]
  lassign $shape layer x0 y0 x1 y1
  odb::dbBPin_destroy [lindex [$bterm getBPins] 0]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
  $bpin setPlacementStatus FIRM
}

# database
set moved {out1_agg[30]}
set swapped {{in2_value[10]} {in2_value[11]}}
lassign [pin_box $moved] layer x0 y0 x1 y1
set track [$layer getPitch]
set_pin_box $moved [list $layer [expr {$x0 + $track}] $y0 [expr {$x1 + $track}] $y1]
set first [pin_box [lindex $swapped 0]]
set second [pin_box [lindex $swapped 1]]
set_pin_box [lindex $swapped 0] $second
set_pin_box [lindex $swapped 1] $first
file mkdir [file dirname $::env(WFE_BAD_ODB)]
write_db $::env(WFE_BAD_ODB)

# pin file with the same two edits
set channel [open $::env(WFE_PIN_FILE) r]
set lines [split [string trimright [read $channel] "\n"] "\n"]
close $channel
set location_pattern {-location \{(\S+) (\S+)\}}
set locations {}
foreach line $lines {
  if { [regexp {^place_pin -pin_name \{([^{}]+)\}} $line -> name] &&
       [regexp -- $location_pattern $line -> x y] } {
    dict set locations $name [list $x $y]
  }
}
set track_um [expr {double($track) / [$block getDbUnitsPerMicron]}]
set new_locations [dict create \
  $moved [list [format %.3f [expr {[lindex [dict get $locations $moved] 0] + $track_um}]] \
    [lindex [dict get $locations $moved] 1]] \
  [lindex $swapped 0] [dict get $locations [lindex $swapped 1]] \
  [lindex $swapped 1] [dict get $locations [lindex $swapped 0]]]
set out [open $::env(WFE_BAD_PIN_FILE) w]
foreach line $lines {
  if { [regexp {^place_pin -pin_name \{([^{}]+)\}} $line -> name] &&
       [dict exists $new_locations $name] } {
    set line [regsub -- $location_pattern $line "-location {[dict get $new_locations $name]}"]
  }
  puts $out $line
}
close $out
