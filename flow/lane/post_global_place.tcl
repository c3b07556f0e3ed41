# After global placement: the lane's two scan chains

# Every scan flop of the lane is on clk. The flops are split at the middle
# one by x, and each half runs west through its north half and back east
# through its south half, so chain 0 holds the west part of the lane and
# chain 1 the east part. The placer has not seen the chain nets, but each
# joins neighbours, and within a tile the flops of one clock branch.
source [file join [file dirname [info script]] .. scan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set location {}
set branch {}
set by_x {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set name [$inst getName]
  if { [clock_source [$inst findITerm CLK]] ne "clk" } {
    error "scan flop $name has no clock from clk"
  }
  lassign [$inst getLocation] x y
  set x [expr {double($x) / $dbu}]
  set y [expr {double($y) / $dbu}]
  dict set location $name [list $x $y]
  dict set branch $name [clock_branch $inst]
  lappend by_x [list $x $name]
}
if { [llength $by_x] < 2 } {
  error "the lane has [llength $by_x] scan flops"
}

set flops [lmap entry [lsort -real -index 0 $by_x] { lindex $entry 1 }]
set half [expr {[llength $flops] / 2}]
set chains [dict create \
  0 [loop_order [lrange $flops 0 [expr {$half - 1}]] $location $branch] \
  1 [loop_order [lrange $flops $half end] $location $branch]]

port_buffer_master in_valid
stitch_chains $chains {0 {scan_in[0] scan_out[0]} 1 {scan_in[1] scan_out[1]}}

# Timing-driven placement keeps the buffers it inserts, with no supply
# connection. The placed database is gated and handed on as it is, so they
# are connected here.
global_connect
