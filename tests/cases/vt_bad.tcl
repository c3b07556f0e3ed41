# Placed lane with LVT and RVT logic cells swapped to their SLVT twins until
# 35% of its logic cells are SLVT, for scripts/check_vt.tcl to fail on

set target_share 0.35

read_db $::env(WFE_ODB)
set db [ord::get_db]
set block [ord::get_db_block]

# logic cells as the check counts them
set logic {}
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} } {
    continue
  }
  if { [string match *_ASAP7_75t_SL [$master getName]] } {
    incr slvt
  } else {
    lappend logic $inst
  }
}
set needed [expr {int(ceil($target_share * ($slvt + [llength $logic]))) - $slvt}]

# swap in netlist order
set swapped 0
foreach inst $logic {
  if { $swapped >= $needed } {
    break
  }
  set name [regsub {_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] {_ASAP7_75t_SL}]
  set twin [$db findMaster $name]
  if { $twin != "NULL" && [$inst swapMaster $twin] } {
    incr swapped
  }
}
if { $swapped < $needed } {
  error "only $swapped of $needed cells have an SLVT twin"
}
puts "swapped $swapped cells to SLVT"

file mkdir [file dirname $::env(WFE_BAD_ODB)]
write_db $::env(WFE_BAD_ODB)
