# Placed design with the core's north edge lowered by a fifth of the core height,
# for scripts/check_utilization.tcl to fail on

set cut_share 0.2

read_db $::env(WFE_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# lowered edge on the row grid
set cut [expr {round($cut_share * [$core dy] / $row_height) * $row_height}]
set shrunk [odb::Rect]
$shrunk init [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] - $cut}]
$block setCoreArea $shrunk
puts [format "core height %.2f um, was %.2f um" \
  [expr {double([$shrunk dy]) / [$block getDbUnitsPerMicron]}] \
  [expr {double([$core dy]) / [$block getDbUnitsPerMicron]}]]

file mkdir [file dirname $::env(WFE_BAD_ODB)]
write_db $::env(WFE_BAD_ODB)
