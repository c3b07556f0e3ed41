# Clocked design with lane 2's key registers clocked late. Their clock pins
# move behind a chain of six small buffers, which puts them more than 200 ps
# after the mean at the slow corner, so scripts/clock_report.tcl must fail
# lane 2 there.

read_db $::env(WFE_ODB)
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

# registers that take in2_key, through the input and hold buffers and the
# skid multiplexer, at most twelve cells
set registers {}
foreach bterm [$block getBTerms] {
  if { ![string match {in2_key*} [$bterm getName]] } continue
  set nets [list [$bterm getNet]]
  for { set level 0 } { $level < 13 && [llength $nets] } { incr level } {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if { [$master isBlock] } continue
        if { [$master findMTerm CLK] != "NULL" } {
          if { [[$iterm getMTerm] getName] eq "D" } {
            dict set registers [$inst getName] $inst
          }
        } else {
          foreach out [$inst getITerms] {
            if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
}
if { [dict size $registers] < 16 } {
  error "found only [dict size $registers] in2_key registers"
}

# delay chain from the first register's clock net
set first [lindex [dict values $registers] 0]
set net [[$first findITerm CLK] getNet]
lassign [$first getLocation] x y
for { set stage 0 } { $stage < 6 } { incr stage } {
  set inst [odb::dbInst_create $block $buffer clock_report_bad_$stage]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set net [odb::dbNet_create $block clock_report_bad_$stage]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
}
dict for {name inst} $registers {
  set clock [$inst findITerm CLK]
  $clock disconnect
  $clock connect $net
}
puts "[dict size $registers] lane 2 key registers behind six buffers"

file mkdir [file dirname $::env(WFE_BAD_ODB)]
write_db $::env(WFE_BAD_ODB)
