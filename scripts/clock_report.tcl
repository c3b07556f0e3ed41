# Clock arrival at the port registers, insertion delay and SRAM clock pins, one corner

set corner $::env(WFE_CORNER)
set odb $::env(WFE_ODB)
set failures 0

proc result { ok text } {
  global failures
  if { $ok } {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr failures
  }
}

# design, one corner's views, constraints
set_thread_count $::env(NUM_CORES)
read_db $odb
switch $corner {
  slow { set libraries $::env(SLOW_LIB_FILES) }
  fast { set libraries $::env(FAST_LIB_FILES) }
  default { error "corner $corner is neither slow nor fast" }
}
foreach library $libraries {
  read_liberty $library
}
read_sdc $::env(WFE_CLOCK_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set block [ord::get_db_block]
set period [get_property [get_clocks clk] period]
set limit [expr {0.05 * $period}]
puts "clock report: $odb, corner $corner, clk period [format %.0f $period] ps, limit [format %.1f $limit] ps"

proc is_register { inst } {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master findMTerm CLK] != "NULL" \
    && ![string match ICG* [$master getName]]}]
}

# Arrival of the rising clock at a pin, midway between early and late, in ps.
proc arrival { pin } {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if { $early eq "" || $late eq "" || abs($late) > 1e9 } {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc clock_pin { inst } {
  return [get_pins [$inst getName]/CLK]
}

proc stats { values } {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] \
    [tcl::mathfunc::max {*}$values]]
}

# Registers whose D input is reached from an input port through logic only
proc registers_after { bterm } {
  set found {}
  set seen {}
  set queue [list [$bterm getNet]]
  while { [llength $queue] } {
    set queue [lassign $queue net]
    if { $net == "NULL" || [dict exists $seen [$net getName]] } continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } continue
      set inst [$iterm getInst]
      if { [is_register $inst] } {
        if { [[$iterm getMTerm] getName] eq "D" } {
          dict set found [$inst getName] $inst
        }
      } elseif { ![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]] } {
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] } {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

# Registers whose output reaches an output port through logic only
proc registers_before { bterm } {
  set found {}
  set seen {}
  set queue [list [$bterm getNet]]
  while { [llength $queue] } {
    set queue [lassign $queue net]
    if { $net == "NULL" || [dict exists $seen [$net getName]] } continue
    dict set seen [$net getName] 1
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } continue
    set inst [$driver getInst]
    if { [is_register $inst] } {
      dict set found [$inst getName] $inst
    } elseif { ![[$inst getMaster] isBlock] } {
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] } {
          lappend queue [$input getNet]
        }
      }
    }
  }
  return $found
}

# port registers by lane
set lane_arrivals {}
set all_port {}
for { set lane 0 } { $lane < 4 } { incr lane } {
  set registers {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { ![string match in${lane}_* $name] && ![string match out${lane}_* $name] } continue
    if { [$bterm getIoType] eq "INPUT" } {
      set registers [dict merge $registers [registers_after $bterm]]
    } else {
      set registers [dict merge $registers [registers_before $bterm]]
    }
  }
  if { ![dict size $registers] } {
    result 0 "lane $lane: no port registers found"
    continue
  }
  set values {}
  dict for {name inst} $registers {
    lappend values [arrival [clock_pin $inst]]
  }
  dict set lane_arrivals $lane $values
  lappend all_port {*}$values
}

puts "\nport registers"
puts [format "%-6s %9s %9s %9s %9s %14s" lane registers min mean max "off mean, ps"]
if { [llength $all_port] } {
  set port_mean [lindex [stats $all_port] 1]
  dict for {lane values} $lane_arrivals {
    lassign [stats $values] low mean high
    set worst [expr {max(abs($low - $port_mean), abs($high - $port_mean))}]
    dict set lane_worst $lane $worst
    puts [format "%-6s %9d %9.1f %9.1f %9.1f %14.1f" $lane [llength $values] $low $mean $high $worst]
  }
  puts [format "%-6s %9d %9s %9.1f" all [llength $all_port] "" $port_mean]
  dict for {lane worst} $lane_worst {
    result [expr {$worst <= $limit}] [format "%s lane %d port registers within %.1f ps of the mean (mean %.1f ps, worst %.1f ps)" \
      $corner $lane $limit $port_mean $worst]
  }
}

# insertion delay over every register on clk
set insertion {}
set lane_registers {}
foreach inst [$block getInsts] {
  if { ![is_register $inst] } continue
  set pin [clock_pin $inst]
  if { "clk" ni [lmap clock [get_property $pin clocks] { get_name $clock }] } continue
  set value [arrival $pin]
  lappend insertion $value
  if { [regexp {^u_lane([0-3])/} [$inst getName] -> lane] } {
    dict lappend lane_registers $lane $value
  }
}
puts "\ninsertion delay"
if { [llength $insertion] } {
  lassign [stats $insertion] low mean high
  puts [format "registers on clk %d, min %.1f ps, mean %.1f ps, max %.1f ps, skew %.1f ps" \
    [llength $insertion] $low $mean $high [expr {$high - $low}]]
  result 1 [format "%s insertion delay measured at %d registers" $corner [llength $insertion]]
} else {
  result 0 "$corner: no registers on clk"
}
puts ""
report_clock_skew

# SRAM clock pins against their lane's registers
puts "\nSRAM clock pins"
set macros 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } continue
  if { ![regexp {^u_lane([0-3])/} [$inst getName] -> lane] } continue
  if { ![dict exists $lane_registers $lane] } {
    result 0 "$corner [$inst getName]: no registers of lane $lane"
    continue
  }
  set lane_mean [lindex [stats [dict get $lane_registers $lane]] 1]
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if { ![get_property $pin is_clock] } continue
    incr macros
    set value [arrival $pin]
    set off [expr {$value - $lane_mean}]
    result [expr {abs($off) <= $limit}] [format "%s %s at %.1f ps, %+.1f ps from lane %d registers (%.1f ps)" \
      $corner [get_full_name $pin] $value $off $lane $lane_mean]
  }
}
if { !$macros } {
  result 0 "$corner: no SRAM clock pins found"
}

puts ""
if { $failures } {
  puts "clock report $corner: $failures failed"
  exit 1
}
puts "clock report $corner: all passed"
