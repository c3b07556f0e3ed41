# Placed design with two faults for scripts/scan_shift_sim.sh: chains 4 and 6
# cross over at flop 1000 of chain 4 and flop 3000 of chain 6, and chain 1 is
# opened at its flop 2000. The simulation must fail with exactly the lines
# written beside WFE_BAD_ODB, which follow from the chains' lengths. Run under
# openroad with WFE_ODB and WFE_BAD_ODB set.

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

# misses that the simulation must report, from the lengths before the faults
set length1 [llength [chain_flops 1]]
set length4 [llength [chain_flops 4]]
set length6 [llength [chain_flops 6]]
set after4 [expr {$length4 - 999 + 2999}]
set after6 [expr {$length6 - 2999 + 999}]
set expected [list \
  "FAIL chain 1: scan_out after the flush depends on the initial state (unknown)" \
  "FAIL chain 1: scan_out does not follow a flush of ones" \
  "FAIL chain 1: the netlist trace from scan_out\[1\] ends at open after [expr {$length1 - 1999}] flops" \
  "FAIL chain 1: walking 1 after -1 cycles, walking 0 after -1 (-1: none or several)" \
  "FAIL chain 4: pseudo-random pattern not returned after $after4 cycles" \
  "FAIL chain 4: the netlist trace from scan_out\[4\] ends at scan_in\[6\] after $after4 flops" \
  "FAIL chain 6: pseudo-random pattern not returned after $after6 cycles" \
  "FAIL chain 6: the netlist trace from scan_out\[6\] ends at scan_in\[4\] after $after6 flops"]
file mkdir [file dirname $::env(WFE_BAD_ODB)]
set out [open [file join [file dirname $::env(WFE_BAD_ODB)] scan_bad.expected] w]
puts $out [join [lsort $expected] "\n"]
close $out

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
