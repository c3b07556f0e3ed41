# Clock tree procedures shared by the lane and the top

# The database keeps the brackets of register names escaped, as get_pins
# wants them.
proc wfe_pin { iterm } {
  return [get_pins [$iterm getName]]
}

proc wfe_net { net } {
  return [get_nets [$net getName]]
}

proc wfe_is_clock_gate { inst } {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc wfe_is_buffer { inst } {
  return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

# A clock buffer whose output reaches at least one pin
proc wfe_drives_sinks { inst } {
  if { ![wfe_is_buffer $inst] } {
    return 0
  }
  foreach out [$inst getITerms] {
    if { ![$out isOutputSignal] } continue
    set net [$out getNet]
    if { $net != "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      return 1
    }
  }
  return 0
}

# Gated nets below a clock net, at every depth.
proc wfe_gated_nets { net } {
  set gated {}
  set queue [list $net]
  while { [llength $queue] } {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [wfe_is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK" } {
        set output [[$inst findITerm GCLK] getNet]
        if { $output != "NULL" } {
          lappend gated $output
          lappend queue $output
        }
      }
    }
  }
  return $gated
}

# Macro clock pins come off the given nets and are kept, with their nets, in
# ::wfe_sram_clock_pins. The tree builder would put them on a macro tree of
# their own, clocked well ahead of the registers.
proc wfe_sram_pins_off { nets } {
  set ::wfe_sram_clock_pins {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock] } {
        lappend ::wfe_sram_clock_pins [list [$iterm getName] [$net getName]]
        $iterm disconnect
      }
    }
  }
  utl::info FLW 200 "[llength $::wfe_sram_clock_pins] macro clock pins taken off the tree"
}

proc wfe_split { sinks group span } {
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if { [llength $sinks] <= $group && $width + $height <= $span } {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [wfe_split [lrange $sorted 0 [expr {$half - 1}]] $group $span] \
    [wfe_split [lrange $sorted $half end] $group $span]]
}

# Each gate that drives only registers is copied for every group of at most
# group registers within span um, and each copy drives its group from
# beside it with no tree of its own. The copies' nets go into
# ::wfe_local_nets, which the tree builder must leave alone.
proc wfe_split_gates { gates master_name group span } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  set span [expr {round($span * $dbu)}]
  set points {}
  set split 0
  set copies 0
  foreach inst $gates {
    set gated_net [[$inst findITerm GCLK] getNet]
    if { $gated_net == "NULL" } continue
    set sinks {}
    set plain 1
    foreach iterm [$gated_net getITerms] {
      if { ![$iterm isInputSignal] } continue
      if { [wfe_is_clock_gate [$iterm getInst]] } {
        set plain 0
      }
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
    if { !$plain || ![llength $sinks] } continue

    $inst swapMaster $master
    set part 0
    foreach sinks_of_copy [wfe_split $sinks $group $span] {
      # The copy takes the place of the register nearest the middle, which
      # keeps it out of the macros. The tree builder drops one of two sinks
      # at the same point, so a taken point moves on by a site.
      set sum_x 0
      set sum_y 0
      foreach sink $sinks_of_copy {
        incr sum_x [lindex $sink 1]
        incr sum_y [lindex $sink 2]
      }
      set x [expr {$sum_x / [llength $sinks_of_copy]}]
      set y [expr {$sum_y / [llength $sinks_of_copy]}]
      set nearest ""
      foreach sink $sinks_of_copy {
        set distance [expr {abs([lindex $sink 1] - $x) + abs([lindex $sink 2] - $y)}]
        if { $nearest eq "" || $distance < $nearest } {
          set nearest $distance
          lassign $sink - x_near y_near
        }
      }
      set x $x_near
      set y $y_near
      while { [dict exists $points $x,$y] } {
        incr x 54
      }
      dict set points $x,$y 1
      if { $part == 0 } {
        set copy $inst
      } else {
        set name [$inst getName]_part$part
        set copy [odb::dbInst_create $block $master $name]
        foreach pin {CLK ENA SE} {
          set net [[$inst findITerm $pin] getNet]
          if { $net != "NULL" } {
            [$copy findITerm $pin] connect $net
          }
        }
        # A net may not share its name with an instance in the netlist.
        set net [odb::dbNet_create $block ${name}_clock]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach sink $sinks_of_copy {
          set iterm [lindex $sink 0]
          $iterm disconnect
          $iterm connect $net
        }
        incr copies
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      dict set ::wfe_local_nets [[[$copy findITerm GCLK] getNet] getName] 1
      incr part
    }
    incr split
  }
  utl::info FLW 214 "$split gates split into $copies more copies of at most $group registers"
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

# Every clock pin must still be on a net after the tree builder.
proc wfe_check_clock_pins { } {
  set orphans {}
  foreach inst [[ord::get_db_block] getInsts] {
    set clock_pin [$inst findITerm CLK]
    if { $clock_pin != "NULL" && [$clock_pin getNet] == "NULL" } {
      lappend orphans [$clock_pin getName]
    }
  }
  if { [llength $orphans] } {
    error "[llength $orphans] clock pins without a net after the tree: [lrange $orphans 0 9]"
  }
}

# Macro clock pins, each on the register leaf whose driver is nearest. A leaf
# behind a clock gate whose enable belongs to other registers would stop the
# macro's clock, so only leaves of the pin's own net count.
proc wfe_sram_pins_back { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach entry $::wfe_sram_clock_pins {
    lassign $entry pin_name net_name
    set iterm [$block findITerm $pin_name]
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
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

    # An SRAM clock pin weighs like several registers. The leaf that took
    # the delay line's pins beside nine registers reached 62.5 ps of clock
    # slew at TT after routing, against 60 (lane-signoff-1), so such a leaf
    # gets the next larger buffer. A net that also drives clock buffers is
    # left alone, since a larger buffer there would move its whole subtree.
    # The tree builder's dummy loads (clkload*, an inverter whose output
    # drives nothing) only balance the net and move no subtree, so they do
    # not count: with them counted, the leaf of the delay line's pins kept
    # its BUFx12 and read 61.5 ps at TT (lane-signoff-9).
    set driver [[$best getFirstOutput] getInst]
    set drives_buffers 0
    foreach load [$best getITerms] {
      if { [$load isInputSignal] && [wfe_drives_sinks [$load getInst]] } {
        set drives_buffers 1
      }
    }
    if { !$drives_buffers && [[$driver getMaster] getName] eq "BUFx12_ASAP7_75t_L" } {
      $driver swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
      utl::info FLW 215 "[$driver getName] resized to BUFx16f_ASAP7_75t_L for $pin_name"
    }
  }
}

# Branch delays: buffers at a branch's head bring its registers' mean
# arrival up to a target. A branch's head is a buffer or a clock gate.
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
    set inst [insert_buffer -buffer_cell $::wfe_delay_buffer \
      -net [wfe_net [wfe_head_net $head]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $buffer -net_name $buffer]
    dict lappend branch buffers [get_full_name $inst]
  }
  dict incr branch added $count
  return $branch
}

proc wfe_branch { head target } {
  set pins [concat {*}[dict values [wfe_leaves [wfe_head_net $head] 1]]]
  set before [wfe_mean_arrival $pins]
  return [dict create head $head target $target pins $pins before $before \
    arrival $before added 0 buffers {}]
}

# Takes the delay buffers of a branch out again, their loads back onto the
# head's net.
proc wfe_undelay { name branch } {
  set block [ord::get_db_block]
  foreach buffer [dict get $branch buffers] {
    set inst [$block findInst $buffer]
    if { $inst == "NULL" } {
      utl::error FLW 214 "delay buffer $buffer not found"
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if { [$iterm getInst] == $inst } continue
      $iterm disconnect
      $iterm connect $input
    }
    if { [llength [$output getBTerms]] } {
      utl::error FLW 215 "delay buffer $buffer drives a port"
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  dict set branch added 0
  dict set branch buffers {}
  return $branch
}

# One trial buffer on every branch more than 15 ps short gives the step, then
# each round adds part of what is still short, never past the target. The
# first buffer adds less than the later ones, so a step taken from it alone
# overshot the target by up to 91 ps in place-9. A trial buffer that lands
# further past the target than the branch was short of it is taken out again
# (one BUFx4 added 73 ps to a tail 20 ps short in release-3).
proc wfe_balance { branches } {
  for { set round 0 } { $round < 5 } { incr round } {
    set changed 0
    dict for {name branch} $branches {
      set short [expr {[dict get $branch target] - [dict get $branch arrival]}]
      set added [dict get $branch added]
      if { $round == 1 && $added == 1
           && -$short > [dict get $branch target] - [dict get $branch before] } {
        utl::info FLW 216 [format "%s: trial buffer removed, %.1f ps past the target" $name [expr {-$short}]]
        dict set branches $name [wfe_undelay $name $branch]
        set changed 1
        continue
      }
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
