# After the lane tree: macro clock pins, branch delays, timing repair, reports

source [file join [file dirname [info script]] .. clock.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::wfe_delay_buffer BUFx4_ASAP7_75t_L

wfe_check_clock_pins
wfe_sram_pins_back
estimate_parasitics -placement

# Branch delays
# The tree builder balances each net on its own. Registers behind a gate of
# synthesis therefore arrive a gate and a gated tree after those on the lane
# gate's own tree, and the free registers a clock gate and a gated tree
# ahead of both. Each such branch is delayed by buffers at its root: first
# the lane gate's own branches to its gated registers, then the free branch
# and the early gates to the lane's mean.
set lane_gate [$block findInst u_lane_gate.u_icg]
if { $lane_gate == "NULL" } {
  error "lane clock gate u_lane_gate.u_icg not found"
}
set gated_net [[$lane_gate findITerm GCLK] getNet]
set own {}
foreach pin [concat {*}[dict values [wfe_leaves $gated_net]]] {
  dict set own [get_full_name $pin] 1
}
set behind {}
foreach pin [concat {*}[dict values [wfe_leaves $gated_net 1]]] {
  if { ![dict exists $own [get_full_name $pin]] } {
    lappend behind $pin
  }
}
set branches {}
if { [llength $behind] } {
  set target [wfe_mean_arrival $behind]
  foreach load [$gated_net getITerms] {
    set inst [$load getInst]
    if { ![$load isInputSignal] || ![wfe_is_buffer $inst] } continue
    set net [[$inst findITerm Y] getNet]
    set direct [llength [concat {*}[dict values [wfe_leaves $net]]]]
    if { $direct && $direct == [llength [concat {*}[dict values [wfe_leaves $net 1]]]] } {
      dict set branches clk_own_[dict size $branches] [wfe_branch $inst $target]
    }
  }
}
wfe_balance $branches

set gated_pins [concat {*}[dict values [wfe_leaves $gated_net 1]]]
set lane_mean [wfe_mean_arrival $gated_pins]
utl::info FLW 211 "gated registers [llength $gated_pins], mean arrival [format %.1f $lane_mean] ps"

# The free branch, and every gate whose registers come more than 20 ps early
# gets the delay in front of its clock pin, which also gives its enable that
# much more time. Gates with further gates behind them are left alone.
set branches [dict create clk_free [wfe_branch [$block findInst $::wfe_free_buffer] $lane_mean]]
set gate_count 0
foreach inst [$block getInsts] {
  if { ![wfe_is_clock_gate $inst] || $inst == $lane_gate } continue
  set net [[$inst findITerm GCLK] getNet]
  if { $net == "NULL" } continue
  set pins [concat {*}[dict values [wfe_leaves $net 1]]]
  set direct [concat {*}[dict values [wfe_leaves $net]]]
  if { ![llength $pins] || [llength $pins] != [llength $direct] } continue
  if { [wfe_mean_arrival $pins] > $lane_mean - 20.0 } continue
  set name clk_gate_$gate_count
  lassign [$inst getLocation] x y
  set buffer [insert_buffer -buffer_cell $::wfe_delay_buffer \
    -load_pins [wfe_pin [$inst findITerm CLK]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name ${name}_head -net_name ${name}_head]
  dict set branches $name [wfe_branch [$block findInst [get_full_name $buffer]] $lane_mean]
  incr gate_count
}
utl::info FLW 213 "$gate_count gates delayed in front of their clock pins"
wfe_balance $branches

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
global_connect

# The port budgets count from the mean clock arrival at the registers, which
# exists only now, so the constraints are read again with the tree in place.
set ::clock_tree_built 1
read_sdc $::env(WFE_CTS_SDC)
estimate_parasitics -placement

puts "Timing with the tree, before repair"
report_worst_slack -max
report_worst_slack -min
report_tns
orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb

# Setup first, then hold at both corners with the flow's margin.
if { $::env(WFE_CTS_SETUP_REPAIR) } {
  repair_timing_helper -setup
}
# The platform's dont-use list bars the kit's hold buffers (HB*xp67) with
# every *xp* cell, so lane-7's hold repair strung 5,683 BUFx2, most on the
# scan hops. An HB4xp67 delays 2.4 times as long as a BUFx2 (35 against
# 14 ps at FF, RVT, light load) in 1.4 times its area. They are freed for
# hold repair alone, in RVT and LVT.
if { $::env(WFE_CTS_HOLD_REPAIR) } {
  set hold_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_R */HB*xp67_ASAP7_75t_L}]
  if { ![llength $hold_cells] } {
    error "no hold buffer cells HB*xp67 in the libraries"
  }
  unset_dont_use $hold_cells
  repair_timing_helper -hold
  set_dont_use $hold_cells
}
detailed_placement
utl::info FLW 220 "Placement violations after the tree [check_placement -verbose]."
global_connect
estimate_parasitics -placement

# reports
set report [file join $::env(REPORTS_DIR) 4_cts_timing.rpt]
if { [catch {
  report_clock_skew > $report
  report_tns >> $report
  report_wns >> $report
  report_worst_slack -min >> $report
  foreach corner {slow fast} {
    report_checks -path_delay max -corner $corner -group_path_count 20 \
      -endpoint_path_count 1 -format end >> $report
    report_checks -path_delay min -corner $corner -group_path_count 20 \
      -endpoint_path_count 1 -format end >> $report
  }
  report_checks -path_delay max -fields {slew capacitance} -digits 1 >> $report
  report_checks -path_delay min -fields {slew capacitance} -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
} message] } {
  utl::warn FLW 221 "clock tree timing report failed: $message"
  set out [open $report a]
  puts $out "REPORT FAILED: $message"
  close $out
}
puts "Clock tree timing in $report"
