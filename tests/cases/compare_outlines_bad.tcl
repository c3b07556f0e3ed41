# The cut outline's database with one south pin moved east by one track of its
# layer, for the outline comparison's failing case (make compare-outlines-bad)

read_db $::env(WFE_ODB)
set block [ord::get_db_block]

set moved {out2_index[5]}
set bterm [$block findBTerm $moved]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set track [$layer getPitch]
set shape [list $layer [expr {[$box xMin] + $track}] [$box yMin] [expr {[$box xMax] + $track}] [$box yMax]]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin {*}$shape
$bpin setPlacementStatus FIRM
puts "$moved moved east by $track database units on [$layer getName]"

file mkdir [file dirname $::env(WFE_BAD_ODB)]
write_db $::env(WFE_BAD_ODB)
