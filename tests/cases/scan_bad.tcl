# Placed design with two faults for scripts/scan_shift_sim.sh: chains 4 and 6
# cross over at flop 1000 of chain 4 and flop 3000 of chain 6, and chain 1 is
# opened at its flop 2000. The simulation must fail with the lines in
# scan_bad.expected. Run under openroad with WFE_ODB and WFE_BAD_ODB set.

read_db $::env(WFE_ODB)
set block [ord::get_db_block]

# flops of a chain from scan_in on, traced back from scan_out
proc chain_flops { chain } {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set flops {}
  while { $net != "NULL" && [$net getFirstOutput] != "NULL" } {
    set inst [[$net getFirstOutput] getInst]
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      lappend flops $inst
      set net [[$inst findITerm SI] getNet]
    } else {
      set net [[$inst findITerm A] getNet]
    }
  }
  return [lreverse $flops]
}

# crossover
set first [[lindex [chain_flops 4] 999] findITerm SI]
set second [[lindex [chain_flops 6] 2999] findITerm SI]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net

# open chain
[[lindex [chain_flops 1] 1999] findITerm SI] disconnect

file mkdir [file dirname $::env(WFE_BAD_ODB)]
write_db $::env(WFE_BAD_ODB)
