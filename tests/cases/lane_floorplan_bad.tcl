# Placed lane broken five ways for scripts/check_floorplan.tcl. The check
# runs on the result with MAX_ROUTING_LAYER=M8 and must report the failures
# listed in lane_floorplan_bad.expected.

read_db $::env(WFE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# a mirrored macro turned back to R0, its pins away from the channel
set macro [$block findInst u_rowbuf_end.u_ram]
set x [[$macro getBBox] xMin]
set y [[$macro getBBox] yMin]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setLocation $x $y
$macro setPlacementStatus FIRM

# a macro lifted off the south core edge by a row
set macro [$block findInst u_front_odd.u_ram]
lassign [$macro getLocation] x y
$macro setPlacementStatus PLACED
$macro setLocation $x [expr {$y + round(0.27 * $dbu)}]
$macro setPlacementStatus FIRM

# a result pin moved to the north edge
set bterm [$block findBTerm {out_agg[5]}]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set x [$box xMin]
set width [$box getDX]
set height [$box getDY]
set top [[$block getDieArea] yMax]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer $x [expr {$top - $height}] [expr {$x + $width}] $top
$bpin setPlacementStatus PLACED

# chain 1 opened at its first flop
set chains [open $::env(WFE_CHAINS) r]
while { [gets $chains line] >= 0 && ![string match "chain 1 *" $line] } { }
set first [string trim [gets $chains]]
close $chains
[[$block findInst $first] findITerm SI] disconnect

file mkdir [file dirname $::env(WFE_BAD_ODB)]
write_db $::env(WFE_BAD_ODB)
