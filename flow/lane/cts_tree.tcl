# Lane clock tree: macro clock pins off, gates of synthesis split, the nets
# that the tree builder gets

source [file join [file dirname [info script]] .. clock.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock wires are estimated on M5. The platform's clock estimate carries
# nearly three times M5's resistance per micron.
set_wire_rc -clock -layer M5

set root_net [[$block findBTerm clk] getNet]
wfe_sram_pins_off [concat [list $root_net] [wfe_gated_nets $root_net]]

# Gates of synthesis behind the lane gate
# The tree builder would give each gate's registers a tree of their own
# below the gate, so a gate of a few hundred registers clocked them about
# 175 ps after the lane's other registers (place-9). Each gate is copied for
# every 16 of its registers within 30 um, on ICGx5, which drives them with no
# buffer. With 24 registers on ICGx3 the clock slew at TT reached 98.5 ps
# against 60 (route-4).
set gates {}
foreach inst [$block getInsts] {
  if { ![wfe_is_clock_gate $inst] || [string match u_lane_gate.* [$inst getName]] } continue
  set clock_net [[$inst findITerm CLK] getNet]
  if { $clock_net == "NULL" } continue
  set driver [$clock_net getFirstOutput]
  if { $driver != "NULL" && [string match u_lane_gate.* [[$driver getInst] getName]] } {
    lappend gates $inst
  }
}
set ::wfe_local_nets {}
wfe_split_gates $gates ICGx5_ASAP7_75t_R 16 30.0

# The copies share their gate's enable, which now spans the gate's registers.
global_connect
estimate_parasitics -placement
repair_design

# The free registers (the reset stage and the configuration hop) get a
# branch of their own at their middle, so that they can be brought to the
# gated registers' arrival after the tree.
set free {}
set sum_x 0.0
set sum_y 0.0
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if { ![$iterm isInputSignal] || [wfe_is_clock_gate $inst] } continue
  lappend free [wfe_pin $iterm]
  lassign [$inst getLocation] x y
  set sum_x [expr {$sum_x + double($x) / $dbu}]
  set sum_y [expr {$sum_y + double($y) / $dbu}]
}
if { ![llength $free] } {
  error "no free registers on the lane clock"
}
set count [llength $free]
set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $free \
  -location [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] \
  -buffer_name clk_free -net_name clk_free]
set free_buffer [$block findInst [get_full_name $buffer]]
$free_buffer setPlacementStatus PLACED
set ::wfe_free_buffer [$free_buffer getName]

# what the tree builder gets: the port's net, the free branch and every
# gated net but the copies' own
set tree_nets [list $root_net [[$free_buffer findITerm Y] getNet]]
foreach net [wfe_gated_nets $root_net] {
  if { ![dict exists $::wfe_local_nets [$net getName]] } {
    lappend tree_nets $net
  }
}
set names [lmap net $tree_nets { $net getName }]
utl::info FLW 201 "tree builder nets: [llength $names]"
set ::env(CTS_ARGS) [list -clk_nets $names -buf_list BUFx12_ASAP7_75t_L \
  -root_buf BUFx12_ASAP7_75t_L -sink_clustering_enable]
