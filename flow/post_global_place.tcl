# After global placement: the top's own scan chains 0 and 8

# Chains 1 to 7 run through the lanes alone and are joined in the RTL
# (scan_in[2K+1:2K] into lane K, its scan_out back to the ports). Chain 0
# takes the top's own clk registers ahead of lane 0's first chain, and
# chain 8 holds the pclk registers.
source [file join [file dirname [info script]] partition.tcl]
source [file join [file dirname [info script]] scan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Lane ports without buffers
# Every north and south port joins its lane pin by a straight drop, and
# the lane drives or loads that pin from its own cells. The flow's port
# buffer could only stand away from the pin, since the lanes cover both
# edges, and its wires would cross a lane.
set unbuffered 0
foreach bterm [$block getBTerms] {
  if { ![regexp {^(in|out)[0-3]_} [$bterm getName]] } continue
  set port_side [$bterm getNet]
  foreach iterm [$port_side getITerms] {
    set buffer [$iterm getInst]
    if { ![string match BUF* [[$buffer getMaster] getName]] } continue
    set pin [expr {[[$iterm getMTerm] getName] eq "A" ? "Y" : "A"}]
    set lane_side [[$buffer findITerm $pin] getNet]
    set others [lsearch -all -inline -not -exact [$lane_side getITerms] [$buffer findITerm $pin]]
    if { [llength $others] != 1 || ![[[[lindex $others 0] getInst] getMaster] isBlock] } {
      error "port [$bterm getName] has buffer [$buffer getName] in front of other than one lane pin"
    }
    set lane_pin [lindex $others 0]
    odb::dbInst_destroy $buffer
    $lane_pin disconnect
    $lane_pin connect $port_side
    odb::dbNet_destroy $lane_side
    incr unbuffered
    break
  }
}
puts "Lane ports: $unbuffered port buffers removed"

set groups {}
set location {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set name [$inst getName]
  lassign [$inst getLocation] x y
  dict set location $name [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  set source [clock_source [$inst findITerm CLK]]
  if { $source ni {clk pclk} } {
    error "scan flop $name has no clock from a port"
  }
  dict lappend groups $source $name
}
foreach source {clk pclk} {
  if { ![dict exists $groups $source] } {
    error "no scan flops on $source"
  }
}

set first_stages [synchroniser_first_stages [dict keys $location]]
puts "Scan stitch: [dict size $first_stages] synchroniser first stages"
set chains [chain_ends [dict create \
  0 [loop_order [dict get $groups clk] $location] \
  8 [loop_order [dict get $groups pclk] $location]] $first_stages]

# The cut outline takes the base outline's chain order, so that both
# outlines carry the same netlist apart from buffers and sizes.
if { [info exists ::env(WFE_SCAN_ORDER)] && $::env(WFE_SCAN_ORDER) ne "" } {
  set listed [read_chain_orders $::env(WFE_SCAN_ORDER)]
  foreach chain {0 8} {
    if { ![dict exists $listed $chain] } {
      error "$::env(WFE_SCAN_ORDER) has no chain $chain"
    }
    set order [dict get $listed $chain]
    if { [lsort $order] ne [lsort [dict get $chains $chain]] } {
      error "chain $chain of $::env(WFE_SCAN_ORDER) holds other flops than this netlist"
    }
    dict set chains $chain $order
  }
  puts "Scan stitch: chains 0 and 8 in the order of $::env(WFE_SCAN_ORDER)"
}

port_buffer_master psel
stitch_chains [dict create 8 [dict get $chains 8]] {8 {scan_in[8] scan_out[8]}}

# Chain 0 ends in a lockup latch ahead of lane 0's first chain. The latch
# is open while clk is low and holds the top's last bit through the high
# phase, so the hop keeps its hold however the lane's clock arrival
# compares with the top registers'. It takes the clock of that last flop.
set lane_input [$block findITerm {u_lane0/scan_in[0]}]
if { $lane_input == "NULL" } {
  error "u_lane0 has no scan_in\[0\]"
}
# The lane pin hangs on the port's net or behind the buffers that placement
# put on the long wire from the east edge. That wire is kept, and the
# chain's first flop takes its end near lane 0.
set port_side [[$block findBTerm {scan_in[0]}] getNet]
set lane_net [$lane_input getNet]
set net $lane_net
while { $net != $port_side } {
  set driver [$net getFirstOutput]
  if { $driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
    error "u_lane0/scan_in\[0\] is not fed from the port scan_in\[0\] through buffers"
  }
  set net [[[$driver getInst] findITerm A] getNet]
}
$lane_input disconnect
if { $lane_net == $port_side } {
  set previous [port_net {scan_in[0]}]
} else {
  set previous $lane_net
}

set order [dict get $chains 0]
foreach name $order {
  set inst [$block findInst $name]
  [$inst findITerm SI] connect $previous
  set previous [output_net $inst]
}

set last [$block findInst [lindex $order end]]
set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_L] scan_lockup_lane0]
[$latch findITerm D] connect $previous
[$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
set latch_net [odb::dbNet_create $block scan_lockup_lane0_q]
[$latch findITerm Q] connect $latch_net
$lane_input connect $latch_net

# in the channel, two rows above the lane pin
set box [$lane_input getBBox]
$latch setLocation [$box xMin] [expr {[$box yMax] + 2 * round($::wfe_row * $dbu)}]
$latch setPlacementStatus PLACED

set chain_file [open [file join $::env(RESULTS_DIR) scan_chains.txt] a]
puts $chain_file "chain 0 length [llength $order] in scan_in\[0\] out u_lane0/scan_in\[0\] through scan_lockup_lane0"
foreach name $order {
  puts $chain_file "  $name"
}
close $chain_file
puts "Scan stitch: chain 0, [llength $order] flops and a lockup latch into u_lane0"

# Timing-driven placement keeps the buffers it inserts, with no supply
# connection. The placed database is gated and handed on as it is, so they
# are connected here.
global_connect
