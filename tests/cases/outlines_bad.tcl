# Reduced-height outlines made from the base database for the outline
# comparison of scripts/check_pins.tcl. WFE_CUT_ODB gets the die's north edge
# lowered by 3% of the height with the north pins moved down with it, and must
# pass. WFE_CUT_BAD_ODB has one south pin moved east by a track as well, and
# must fail with the miss in outlines_bad.expected. Only the die and the pins
# change, the rows and cells stay where they are.

read_db $::env(WFE_ODB)
set block [ord::get_db_block]

proc move_pin { name dx dy } {
  set bterm [[ord::get_db_block] findBTerm $name]
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set shape [list [$box getTechLayer] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
    [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
  odb::dbBPin_destroy $bpin
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin {*}$shape
  $bpin setPlacementStatus FIRM
}

# north edge and north pins
set die [$block getDieArea]
set cut [expr {round(0.03 * [$die dy])}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] - $cut}]]
set north 0
foreach bterm [$block getBTerms] {
  if { [regexp {^in[0-3]_} [$bterm getName]] } {
    move_pin [$bterm getName] 0 [expr {-$cut}]
    incr north
  }
}
puts "north edge lowered by $cut database units, $north north pins moved"
file mkdir [file dirname $::env(WFE_CUT_ODB)]
write_db $::env(WFE_CUT_ODB)

# one south pin off its place
set moved {out2_index[5]}
set track [[[lindex [[lindex [[$block findBTerm $moved] getBPins] 0] getBoxes] 0] getTechLayer] getPitch]
move_pin $moved $track 0
write_db $::env(WFE_CUT_BAD_ODB)
