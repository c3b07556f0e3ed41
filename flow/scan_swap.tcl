# Scan flops: every DFFHQN becomes the SDFH of the same drive and Vt

# SDFH has SE and SI beyond the pins of DFFHQN, so each flop is rebuilt under
# its own name rather than swapped in place. This runs on the synthesised
# database before any constraint is read, because an exception that names a
# destroyed instance loses that end and then covers every path from the other.
# SI stays open until the chains are stitched after global placement.

set database [file join $::env(RESULTS_DIR) 1_synth.odb]
read_db $database
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findBTerm scan_en]
if { $scan_enable == "NULL" || [$scan_enable getNet] == "NULL" } {
  error "port scan_en is missing or has no net"
}
set scan_enable_net [$scan_enable getNet]

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^(DFF|SDF|DHL|DLL|ICG)} $master_name] } {
    continue
  }
  if { ![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt] } {
    dict incr kept $master_name
    continue
  }
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_$vt"]
  if { $scan_master == "NULL" } {
    error "no scan master for $master_name"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if { $net != "NULL" } {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable_net
  incr swapped
}

puts "Scan swap: $swapped flops now SDFH"

# Clock gates of synthesis
# Synthesis ties the test enable of every gate that it infers low, so shift
# would leave the flops behind it unclocked. SE moves to scan_en, and a tie
# cell left without loads goes with its net.
set gates 0
set tie_nets {}
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if { $net != "NULL" && [$net getName] eq [$scan_enable_net getName] } {
    continue
  }
  if { $net != "NULL" } {
    dict set tie_nets [$net getName] $net
    $test_enable disconnect
  }
  $test_enable connect $scan_enable_net
  incr gates
}

set ties 0
dict for {name net} $tie_nets {
  set terms [$net getITerms]
  if { [llength $terms] != 1 || [llength [$net getBTerms]] } {
    continue
  }
  set driver [[lindex $terms 0] getInst]
  if { ![regexp {^TIE(LO|HI)} [[$driver getMaster] getName]] } {
    error "test enable net $name is driven by [$driver getName], not a tie cell"
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr ties
}
puts "Scan swap: $gates clock gates now enabled by scan_en, $ties tie cells removed"
dict for {master_name count} $kept {
  if { ![string match ICG* $master_name] } {
    puts "Scan swap: $count $master_name left without scan"
  }
}

write_db $database
