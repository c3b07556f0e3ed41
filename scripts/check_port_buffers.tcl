# Buffers at the block's north and south ports, which sit inside the lanes

set ::failures {}
proc fail { message } {
  lappend ::failures $message
  puts "FAIL $message"
}

proc stop { message } {
  puts "FAIL $message"
  puts "PORT BUFFERS FAIL"
  exit 1
}

proc read_block { path } {
  set db [odb::dbDatabase_create]
  if { [catch { odb::read_db $db $path } message] || [$db getChip] == "NULL" } {
    stop "$path not read as a database ($message)"
  }
  return [[$db getChip] getBlock]
}

foreach name {WFE_TOP_ODB WFE_LANE_ODB} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    stop "$name names no database"
  }
}
set top [read_block $::env(WFE_TOP_ODB)]
set lane [read_block $::env(WFE_LANE_ODB)]
set dbu [$top getDbUnitsPerMicron]

# Inside the lane every signal port meets exactly one cell pin: a buffer's
# (the kit's hold buffers HB*xp67 among them, which the lane's hold repair
# puts at its inputs, as the top's does at its ports), or a tie cell's for a
# constant output.
set buffered 0
set tied 0
foreach bterm [$lane getBTerms] {
  set net [$bterm getNet]
  if { $net == "NULL" } {
    fail "lane port [$bterm getName] has no net"
    continue
  }
  if { [$net getSigType] in {POWER GROUND} } continue
  set iterms [$net getITerms]
  if { [llength $iterms] != 1 } {
    fail "lane port [$bterm getName] meets [llength $iterms] cell pins, not one buffer"
    continue
  }
  set master [[[lindex $iterms 0] getInst] getMaster]
  set function [$master getName]
  if { [regexp {^(BUF|HB)} $function] } {
    incr buffered
  } elseif { [$bterm getIoType] eq "OUTPUT" && [string match TIE* $function] } {
    incr tied
  } else {
    fail "lane port [$bterm getName] meets [[lindex $iterms 0] getName] ($function), not a buffer"
  }
}
puts "lane: $buffered ports with one buffer, $tied outputs tied"

# In the top each north and south port meets one pin: a buffer of the top's
# (a hold buffer on the drop), or the lane pin straight below or above it,
# where the lane's own buffer stands.
set checked 0
set top_buffered 0
set longest 0
foreach bterm [$top getBTerms] {
  set name [$bterm getName]
  if { ![regexp {^(in|out)[0-3]_} $name] } continue
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if { [llength $iterms] != 1 } {
    fail "block port $name meets [llength $iterms] cell pins, not one"
    continue
  }
  set master [[[lindex $iterms 0] getInst] getMaster]
  if { ![$master isBlock] } {
    if { [regexp {^(BUF|HB)} [$master getName]] } {
      incr top_buffered
      incr checked
    } else {
      fail "block port $name meets [[lindex $iterms 0] getName] ([$master getName]), neither a buffer nor a lane pin"
    }
    continue
  }
  set pin_box [$bterm getBBox]
  set lane_box [[lindex $iterms 0] getBBox]
  set drop [expr {max([$lane_box yMin] - [$pin_box yMax], [$pin_box yMin] - [$lane_box yMax], 0)}]
  set shift [expr {abs(([$lane_box xMin] + [$lane_box xMax]) - ([$pin_box xMin] + [$pin_box xMax])) / 2}]
  if { $shift != 0 } {
    fail "block port $name is [format %.3f [expr {double($shift) / $dbu}]] um off its lane pin in x"
  }
  set longest [expr {max($longest, $drop)}]
  incr checked
}
puts [format "top: %d north and south ports, %d on a buffer of the top's, %d on their lane pin, longest drop %.3f um" \
  $checked $top_buffered [expr {$checked - $top_buffered}] [expr {double($longest) / $dbu}]]
if { $checked == 0 || $buffered == 0 } {
  fail "no ports were checked"
}

if { [llength $::failures] > 0 } {
  puts "PORT BUFFERS FAIL ([llength $::failures] misses)"
  exit 1
}
puts "PORT BUFFERS PASS"
