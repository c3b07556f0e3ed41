# Macro clock pins back onto the lane trees, free branches brought to the lanes

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set delay_buffer BUFx4_ASAP7_75t_L

proc wfe_is_buffer { inst } {
  return [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]
}

# {net {register clock pins}} for every leaf net below a clock net, through
# buffers and, with through_gates, through clock gates
proc wfe_leaves { net { through_gates 0 } } {
  set leaves {}
  set queue [list $net]
  while { [llength $queue] } {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } continue
      set inst [$iterm getInst]
      if { [wfe_is_buffer $inst] } {
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] && [$out getNet] != "NULL" } {
            lappend queue [$out getNet]
          }
        }
      } elseif { [wfe_is_clock_gate $inst] } {
        if { $through_gates && [[$iterm getMTerm] getName] eq "CLK" } {
          lappend queue [[$inst findITerm GCLK] getNet]
        }
      } elseif { ![[$inst getMaster] isBlock] } {
        dict lappend leaves $net [wfe_pin $iterm]
      }
    }
  }
  return $leaves
}

proc wfe_mean_arrival { pins } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc wfe_center { box } {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Every clock pin must still be on a net after the tree builder.
set orphans {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if { $clock_pin != "NULL" && [$clock_pin getNet] == "NULL" } {
    lappend orphans [$clock_pin getName]
  }
}
if { [llength $orphans] } {
  error "[llength $orphans] clock pins without a net after the tree: [lrange $orphans 0 9]"
}

# macro clock pins, each on the lane leaf whose driver is nearest
# A leaf behind a clock gate of synthesis is never taken, since its enable
# belongs to other registers and would stop the macro's clock.
foreach entry $::wfe_sram_clock_pins {
  lassign $entry pin_name net_name
  set iterm [$block findITerm $pin_name]
  lassign [wfe_center [$iterm getBBox]] pin_x pin_y
  set best ""
  set best_distance 0
  dict for {leaf pins} [wfe_leaves [$block findNet $net_name]] {
    set driver [[$leaf getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if { $best eq "" || $distance < $best_distance } {
      set best $leaf
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    error "no register leaf below $net_name for $pin_name"
  }
  $iterm connect $best
  utl::info FLW 210 "$pin_name on [$best getName], driver [format %.1f [expr {double($best_distance) / $dbu}]] um away"
}

# Branch delays
# The tree builder balances each net on its own. Registers behind a gate of
# synthesis therefore arrive a gate and a gated tree after the lane's
# registers on the lane gate's own tree, and the lane configuration
# registers and the west end arrive a clock gate and a gated tree ahead of
# both. The reset synchroniser drives the lanes' handshake outputs, and the
# configuration hop feeds the lanes, so every such branch is delayed by
# buffers at its root: first each lane's own branches to its gated
# registers, then the free branches to the lane's mean.

# a branch's head is a buffer or a clock gate
proc wfe_head_net { head } {
  set output [$head findITerm Y]
  if { $output == "NULL" } {
    set output [$head findITerm GCLK]
  }
  return [$output getNet]
}

proc wfe_delay { name branch count } {
  set head [dict get $branch head]
  lassign [$head getLocation] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  for { set i 0 } { $i < $count } { incr i } {
    set buffer ${name}_delay_[expr {[dict get $branch added] + $i}]
    insert_buffer -buffer_cell $::wfe_delay_buffer \
      -net [wfe_net [wfe_head_net $head]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $buffer -net_name $buffer
  }
  dict incr branch added $count
  return $branch
}

proc wfe_branch { head target } {
  set pins [concat {*}[dict values [wfe_leaves [wfe_head_net $head] 1]]]
  set before [wfe_mean_arrival $pins]
  return [dict create head $head target $target pins $pins before $before \
    arrival $before added 0]
}

# One trial buffer on every branch more than 15 ps short gives the step, then
# each round adds part of what is still short, never past the target. The first buffer adds less
# than the later ones, so a step taken from it alone overshot the target by
# up to 91 ps in place-9. Each round needs a parasitics estimate of a minute.
proc wfe_balance { branches } {
  for { set round 0 } { $round < 5 } { incr round } {
    set changed 0
    dict for {name branch} $branches {
      set short [expr {[dict get $branch target] - [dict get $branch arrival]}]
      set added [dict get $branch added]
      if { $round == 0 } {
        set count [expr {$short > 15.0 ? 1 : 0}]
      } elseif { $added > 0 } {
        set step [expr {([dict get $branch arrival] - [dict get $branch before]) / $added}]
        set share [expr {$round < 4 ? 0.6 : 1.0}]
        set count [expr {$step > 0 ? int(floor($share * $short / $step)) : 0}]
      } else {
        set count 0
      }
      if { $count > 0 } {
        dict set branches $name [wfe_delay $name $branch $count]
        set changed 1
      }
    }
    if { !$changed } break
    estimate_parasitics -placement
    dict for {name branch} $branches {
      dict set branch arrival [wfe_mean_arrival [dict get $branch pins]]
      dict set branches $name $branch
    }
  }
  dict for {name branch} $branches {
    utl::info FLW 212 [format "%s: %d registers, %.1f ps before, %d delay buffers, %.1f ps after, target %.1f ps" \
      $name [llength [dict get $branch pins]] [dict get $branch before] [dict get $branch added] \
      [dict get $branch arrival] [dict get $branch target]]
  }
}

set ::wfe_delay_buffer $delay_buffer
estimate_parasitics -placement

# A lane's own branches are the buffers below a gate on its tap whose
# registers hang on that gate's tree, with no further gate among them.
set branches {}
foreach tap $::wfe_tap_nets {
  foreach iterm [[$block findNet $tap] getITerms] {
    if { ![$iterm isInputSignal] || ![wfe_is_clock_gate [$iterm getInst]] } continue
    set gated_net [[[$iterm getInst] findITerm GCLK] getNet]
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
    if { ![llength $behind] } continue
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
}
wfe_balance $branches

proc wfe_is_lane_gate { inst } {
  return [string match */u_lane_gate.* [$inst getName]]
}

proc wfe_lane_means {} {
  set block [ord::get_db_block]
  set means {}
  set lane 0
  foreach tap $::wfe_tap_nets {
    set pins {}
    foreach iterm [[$block findNet $tap] getITerms] {
      if { [$iterm isInputSignal] && [wfe_is_lane_gate [$iterm getInst]] } {
        set gated_net [[[$iterm getInst] findITerm GCLK] getNet]
        lappend pins {*}[concat {*}[dict values [wfe_leaves $gated_net 1]]]
      }
    }
    dict set means $lane [wfe_mean_arrival $pins]
    utl::info FLW 211 "lane $lane gated registers [llength $pins], mean arrival [format %.1f [dict get $means $lane]] ps"
    incr lane
  }
  return $means
}
set lane_means [wfe_lane_means]

# Lanes to one arrival
# The port budgets count from one mean arrival for the whole block, but the
# tree builder's lane trees differ in depth (lane 1 came 80 ps after lane 0
# in the first tree with split gates). Each lane is delayed behind its lane
# gate to the latest lane's mean.
set latest [tcl::mathfunc::max {*}[dict values $lane_means]]
set branches {}
set lane 0
foreach tap $::wfe_tap_nets {
  foreach iterm [[$block findNet $tap] getITerms] {
    if { [$iterm isInputSignal] && [wfe_is_lane_gate [$iterm getInst]] } {
      dict set branches clk_lane_$lane [wfe_branch [$iterm getInst] $latest]
    }
  }
  incr lane
}
wfe_balance $branches
set lane_means [wfe_lane_means]

set branches {}
dict for {name lane} $::wfe_free_buffers {
  dict set branches $name [wfe_branch [$block findInst $name] [dict get $lane_means $lane]]
}

# Gates of synthesis
# The tree builder gives each gate's registers a tree of their own, so a gate
# with few registers clocks them early. In place-9 they started from 592 ps
# against lane means of 826 to 860 ps, and hold between such branches missed
# by up to 135 ps. A gate whose registers come more than 20 ps early gets the
# delay in front of its clock pin, which also gives its enable that much more
# time. Gates with further gates behind them are left alone.
set gate_count 0
for { set lane 0 } { $lane < 4 } { incr lane } {
  set target [dict get $lane_means $lane]
  foreach inst [$block getInsts] {
    if { ![wfe_is_clock_gate $inst] || [wfe_is_lane_gate $inst] \
      || ![string match u_lane$lane/* [$inst getName]] } continue
    set gated_net [[$inst findITerm GCLK] getNet]
    if { $gated_net == "NULL" } continue
    set pins [concat {*}[dict values [wfe_leaves $gated_net 1]]]
    set own [concat {*}[dict values [wfe_leaves $gated_net]]]
    if { ![llength $pins] || [llength $pins] != [llength $own] } continue
    if { [wfe_mean_arrival $pins] > $target - 20.0 } continue
    set name clk_gate_$gate_count
    lassign [$inst getLocation] x y
    set buffer [insert_buffer -buffer_cell $::wfe_delay_buffer \
      -load_pins [wfe_pin [$inst findITerm CLK]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${name}_head -net_name ${name}_head]
    dict set branches $name [wfe_branch [$block findInst [get_full_name $buffer]] $target]
    incr gate_count
  }
}
utl::info FLW 213 "$gate_count gates of synthesis delayed in front of their clock pins"
wfe_balance $branches
