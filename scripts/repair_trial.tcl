# Setup or hold repair on a built tree, apart from the tree stage

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(WFE_TRIAL_ODB) 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)

# As in the tree stage, clock wires are estimated on M5 and the port budgets
# count from the tree.
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(WFE_CTS_SDC)
estimate_parasitics -placement
puts "Timing before the repair"
report_worst_slack -max
report_worst_slack -min
report_tns

if { $::env(WFE_TRIAL_SETUP) } {
  repair_timing_helper -setup -repair_tns 20
}
if { $::env(WFE_TRIAL_HOLD) } {
  repair_timing_helper -hold
}

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
global_connect
estimate_parasitics -placement
puts "Timing after the repair"
report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner {slow fast} {
  report_checks -path_delay min -corner $corner -group_path_count 10 \
    -endpoint_path_count 1 -format end
}
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end

# With both repairs off and WFE_TRIAL_OUT=4_cts, this writes the tree stage's
# result without repair, as the tree stage itself would, from the kept tree.
set out 4_repair_trial
if { [info exists ::env(WFE_TRIAL_OUT)] } {
  set out $::env(WFE_TRIAL_OUT)
}
orfs_write_db $::env(RESULTS_DIR)/$out.odb
orfs_write_sdc $::env(RESULTS_DIR)/$out.sdc
