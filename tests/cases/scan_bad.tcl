# Both levels with four faults for scripts/scan_shift_sim.sh. In the top,
# chain 8 crosses over at its flop 101 with chain 2 where chain 2 enters
# u_lane1, and chain 0 skips its flop 51 and loses its lockup latch. The
# missing latch changes no length, so only the netlist trace can see it. In
# the lane, chain 1 is opened at its flop 2,000, which opens block chains 1,
# 3, 5 and 7 in all four lanes. The simulation must fail with exactly the
# lines written beside WFE_BAD_ODB, which follow from the chains' lengths.
# Run under openroad with WFE_ODB, WFE_LANE_ODB, WFE_BAD_ODB and
# WFE_BAD_LANE_ODB set.

read_db $::env(WFE_ODB)
set block [ord::get_db_block]
set lane_db [odb::dbDatabase_create]
odb::read_db $lane_db $::env(WFE_LANE_ODB)
set lane_block [[$lane_db getChip] getBlock]

# flops of a chain within one level, from its scan input on, traced back
# from a net
proc chain_flops { net } {
  set flops {}
  while { $net != "NULL" && [$net getFirstOutput] != "NULL" } {
    set inst [[$net getFirstOutput] getInst]
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      lappend flops $inst
      set net [[$inst findITerm SI] getNet]
    } elseif { [[$inst getMaster] isBlock] } {
      break
    } else {
      set net [[$inst findITerm A] getNet]
    }
  }
  return [lreverse $flops]
}

proc port_net { block name } {
  return [[$block findBTerm $name] getNet]
}

# misses that the simulation must report, from the lengths before the faults
set lane_chain0 [chain_flops [port_net $lane_block {scan_out[0]}]]
set lane_chain1 [chain_flops [port_net $lane_block {scan_out[1]}]]
set top_chain8 [chain_flops [port_net $block {scan_out[8]}]]
set latch [$block findInst scan_lockup_lane0]
set top_chain0 [chain_flops [[$latch findITerm D] getNet]]
set length0 [expr {[llength $top_chain0] + [llength $lane_chain0]}]
set open_after [expr {[llength $lane_chain1] - 1999}]
set after8 [expr {[llength $top_chain8] - 100}]
set after2 [expr {100 + [llength $lane_chain0]}]
set expected [list \
  "FAIL chain 0: 0 lockup latches in the netlist trace, 1 expected" \
  "FAIL chain 0: length [expr {$length0 - 1}], expected $length0" \
  "FAIL chain 2: pseudo-random pattern not returned after $after2 cycles" \
  "FAIL chain 2: the netlist trace from scan_out\[2\] ends at scan_in\[8\] after $after2 flops" \
  "FAIL chain 8: pseudo-random pattern not returned after $after8 cycles" \
  "FAIL chain 8: the netlist trace from scan_out\[8\] ends at scan_in\[2\] after $after8 flops"]
foreach chain {1 3 5 7} {
  set lane [expr {$chain / 2}]
  lappend expected \
    "FAIL chain $chain: scan_out after the flush depends on the initial state (unknown)" \
    "FAIL chain $chain: scan_out does not follow a flush of ones" \
    "FAIL chain $chain: the netlist trace from scan_out\[$chain\] ends at open in u_lane$lane after $open_after flops" \
    "FAIL chain $chain: walking 1 after -1 cycles, walking 0 after -1 (-1: none or several)"
}
file mkdir [file dirname $::env(WFE_BAD_ODB)]
set out [open [file join [file dirname $::env(WFE_BAD_ODB)] scan_bad.expected] w]
puts $out [join [lsort $expected] "\n"]
close $out

# crossover in the top
set first [[lindex $top_chain8 100] findITerm SI]
set second [$block findITerm {u_lane1/scan_in[0]}]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net

# flop skipped and lockup latch bypassed in chain 0
set skipped [[[lindex $top_chain0 50] findITerm SI] getNet]
set next [[lindex $top_chain0 51] findITerm SI]
$next disconnect
$next connect $skipped
set lane_input [$block findITerm {u_lane0/scan_in[0]}]
set latch_input [[$latch findITerm D] getNet]
set latch_output [[$latch findITerm Q] getNet]
odb::dbInst_destroy $latch
$lane_input disconnect
odb::dbNet_destroy $latch_output
$lane_input connect $latch_input

# open chain in the lane
[[lindex $lane_chain1 1999] findITerm SI] disconnect

write_db $::env(WFE_BAD_ODB)
odb::write_db $lane_db $::env(WFE_BAD_LANE_ODB)
