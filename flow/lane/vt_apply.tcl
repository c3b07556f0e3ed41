# Threshold swaps of flow/lane/vt_eco.tcl on the routed lane

read_db $::env(WFE_VT_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

set listing [open $::env(WFE_VT_SWAPS)]
set count 0
while { [gets $listing line] >= 0 } {
  if { [string match "#*" $line] || [string trim $line] eq "" } continue
  lassign $line name from to
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 280 "no instance $name in [file tail $::env(WFE_VT_ODB)]"
  }
  if { [[$inst getMaster] getName] ne $from } {
    utl::error FLW 281 "$name is [[$inst getMaster] getName], not $from"
  }
  set master [$db findMaster $to]
  if { $master eq "NULL" } {
    utl::error FLW 282 "no master $to for $name"
  }
  $inst swapMaster $master
  incr count
}
close $listing
if { $count == 0 } {
  utl::warn FLW 283 "no threshold swap listed"
}
utl::info FLW 284 "$count threshold swaps made"
write_db $::env(WFE_VT_OUT)
