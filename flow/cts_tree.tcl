# Clock trunk, H and lane taps, built ahead of the tree builder

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set geometry [wfe_geometry]
set lanes [dict get $geometry lanes]

# The tree builder skips every net that a cell of its own list drives, so
# the trunk, the H and the taps take the f variant and the tree the plain one.
set ::wfe_clock_buffer BUFx12f_ASAP7_75t_L
set ::wfe_tree_buffer BUFx12_ASAP7_75t_L

# Clock wires are estimated on M5. The platform's clock estimate carries
# nearly three times M5's resistance per micron.
set_wire_rc -clock -layer M5

proc wfe_clock_buffer { name net x y { loads {} } } {
  set where [list -location [list $x $y] -buffer_name $name -net_name $name]
  if { [llength $loads] } {
    set buffer [insert_buffer -buffer_cell $::wfe_clock_buffer {*}$where -load_pins $loads]
  } else {
    set buffer [insert_buffer -buffer_cell $::wfe_clock_buffer {*}$where -net [wfe_net $net]]
  }
  set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
  if { $inst == "NULL" } {
    error "clock buffer $name was not inserted"
  }
  $inst setPlacementStatus PLACED
  return [[$inst findITerm Y] getNet]
}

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

# Gated nets below a clock net, at every depth. Synthesis puts its own gates
# behind the lane clock gates as well as on the free clock.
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

# clock entry
set clock_port [$block findBTerm clk]
set root_net [$clock_port getNet]
set pin_box [$clock_port getBBox]
set pin_x [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}]
set pin_y [expr {double([$pin_box yMin] + [$pin_box yMax]) / 2 / $dbu}]

# Clock nets as placed: the port's net and the nets behind its clock gates.
# The macros' clock pins on them are found here and left off the tree.
set clock_nets [concat [list $root_net] [wfe_gated_nets $root_net]]

# SRAM clock pins off the tree
# The tree builder would put them on a macro tree of their own, clocked well
# ahead of the lane registers. They go back onto the lane's register tree
# once it is built.
set ::wfe_sram_clock_pins {}
foreach net $clock_nets {
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock] } {
      lappend ::wfe_sram_clock_pins [list [$iterm getName] [$net getName]]
      $iterm disconnect
    }
  }
}
utl::info FLW 200 "[llength $::wfe_sram_clock_pins] macro clock pins taken off the tree"

# Gates of synthesis split by location
# The tree builder gives a gate's registers a tree of their own below the
# gate, and the gate's clock pin is a leaf of the lane's tree. In place-9 a
# gate of a few hundred registers therefore clocked them about 175 ps after
# the lane's other registers, and its enable had to be ready that much
# before them. Every gate behind a lane gate is copied for each group of at
# most 24 of its registers within 40 um, and each copy drives its group
# directly from beside it, with no tree of its own, so its registers come
# one gate after the lane's leaves.
set ::wfe_gate_group 24
set ::wfe_gate_span [expr {40 * $dbu}]
set gate_master [[ord::get_db] findMaster ICGx3_ASAP7_75t_R]

proc wfe_split { sinks } {
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if { [llength $sinks] <= $::wfe_gate_group && $width + $height <= $::wfe_gate_span } {
    return [list $sinks]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [wfe_split [lrange $sorted 0 [expr {$half - 1}]]] \
    [wfe_split [lrange $sorted $half end]]]
}

set split_gates 0
set gate_copies 0
set gate_points {}
set ::wfe_local_nets {}
foreach inst [$block getInsts] {
  if { ![wfe_is_clock_gate $inst] || ![string match u_lane* [$inst getName]] \
    || [string match */u_lane_gate.* [$inst getName]] } continue
  set clock_net [[$inst findITerm CLK] getNet]
  set gated_net [[$inst findITerm GCLK] getNet]
  if { $clock_net == "NULL" || $gated_net == "NULL" } continue
  set driver [$clock_net getFirstOutput]
  if { $driver == "NULL" || ![string match */u_lane_gate.* [[$driver getInst] getName]] } continue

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

  $inst swapMaster $gate_master
  set groups [wfe_split $sinks]
  set part 0
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]

    # The copy takes the place of the register nearest the middle, which
    # keeps it out of the macros. The tree builder drops one of two sinks
    # at the same point, so a taken point moves on by a site.
    set nearest ""
    foreach sink $group {
      set distance [expr {abs([lindex $sink 1] - $x) + abs([lindex $sink 2] - $y)}]
      if { $nearest eq "" || $distance < $nearest } {
        set nearest $distance
        lassign $sink - x_near y_near
      }
    }
    set x $x_near
    set y $y_near
    while { [dict exists $gate_points $x,$y] } {
      incr x 54
    }
    dict set gate_points $x,$y 1
    if { $part == 0 } {
      set copy $inst
    } else {
      set name [$inst getName]_part$part
      set copy [odb::dbInst_create $block $gate_master $name]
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
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr gate_copies
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    dict set ::wfe_local_nets [[[$copy findITerm GCLK] getNet] getName] 1
    incr part
  }
  incr split_gates
}
utl::info FLW 214 "$split_gates gates of synthesis split into $gate_copies more copies of at most $::wfe_gate_group registers"

# The copies share their gate's enable, which now spans the gate's registers.
global_connect
estimate_parasitics -placement
repair_design

# spine in the middle of the north band
set spine_y [expr {([dict get $geometry macro_top] + [dict get $geometry y1]) / 2.0}]
set slice [dict get $geometry slice]
set middle_x [dict get [lindex $lanes 2] x0]
set segment 110.0

# Each lane's clock gates stand at its tap, so the four gated trees start
# from the same point of their slices. Besides the lane gate these are the
# gates that synthesis put on the free clock.
for { set lane 0 } { $lane < 4 } { incr lane } {
  set center [expr {([dict get [lindex $lanes $lane] x0] + [dict get [lindex $lanes $lane] x1]) / 2.0}]
  foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    if { [wfe_is_clock_gate $inst] && [string match u_lane$lane/* [$inst getName]] } {
      $inst setLocation [expr {round(($center + 1.0) * $dbu)}] [expr {round($spine_y * $dbu)}]
    }
  }
}

# trunk, unloaded, from the pin to the middle of the strip
set trunk_net [wfe_clock_buffer clk_trunk_0 $root_net [expr {$pin_x + 1.0}] $pin_y]
set run [expr {$middle_x - $pin_x + abs($pin_y - $spine_y)}]
set stops [expr {int(ceil($run / $segment))}]
for { set stop 1 } { $stop <= $stops } { incr stop } {
  set x [expr {$pin_x + ($middle_x - $pin_x) * $stop / $stops}]
  set trunk_net [wfe_clock_buffer clk_trunk_$stop $trunk_net $x $spine_y]
}

# H, first level: the middle to the quarter points
set sides {west 0 1 east 2 3}
set quarter_nets {}
foreach {side first second} $sides {
  set sign [expr {$side eq "west" ? -1 : 1}]
  set loads {}
  foreach iterm [$trunk_net getITerms] {
    if { ![$iterm isInputSignal] } continue
    set name [$iterm getName]
    set in_lane [expr {[string match u_lane$first/* $name] || [string match u_lane$second/* $name]}]
    set in_west [expr {![string match u_lane* $name]}]
    if { $in_lane || ($side eq "west" && $in_west) } {
      lappend loads [wfe_pin $iterm]
    }
  }
  set net [wfe_clock_buffer clk_h_${side}_1 $trunk_net \
    [expr {$middle_x + $sign * $slice / 2.0}] $spine_y $loads]
  dict set quarter_nets $side [wfe_clock_buffer clk_h_${side}_2 $net \
    [expr {$middle_x + $sign * $slice}] $spine_y]
}

# H, second level: one tap at the centre of each lane
set ::wfe_tap_nets {}
set ::wfe_free_buffers {}
foreach {side first second} $sides {
  set quarter_net [dict get $quarter_nets $side]
  foreach lane [list $first $second] {
    set center [expr {([dict get [lindex $lanes $lane] x0] + [dict get [lindex $lanes $lane] x1]) / 2.0}]
    set loads {}
    foreach iterm [$quarter_net getITerms] {
      if { [$iterm isInputSignal] && [string match u_lane$lane/* [$iterm getName]] } {
        lappend loads [wfe_pin $iterm]
      }
    }
    set tap_net [wfe_clock_buffer clk_tap_lane$lane $quarter_net $center $spine_y $loads]
    lappend ::wfe_tap_nets [$tap_net getName]

    # The lane's free registers (the configuration hop) get a branch of their
    # own at the tap, so that they can be brought to the gated registers' arrival.
    set free {}
    foreach iterm [$tap_net getITerms] {
      if { [$iterm isInputSignal] && ![wfe_is_clock_gate [$iterm getInst]] } {
        lappend free [wfe_pin $iterm]
      }
    }
    set free_net [wfe_clock_buffer clk_free_lane$lane $tap_net [expr {$center - 1.0}] $spine_y $free]
    dict set ::wfe_free_buffers [[[$free_net getFirstOutput] getInst] getName] $lane
  }
}

# West-end logic (configuration root and crossing, reset synchroniser, status
# crossings) on a third branch of the west quarter point, tapped at the
# middle of its own registers.
set quarter_net [dict get $quarter_nets west]
set loads {}
set sum_x 0.0
set sum_y 0.0
foreach iterm [$quarter_net getITerms] {
  set master [[[$iterm getInst] getMaster] getName]
  if { [$iterm isInputSignal] && ![string match u_lane* [$iterm getName]] \
    && $master ne $::wfe_clock_buffer } {
    lappend loads [wfe_pin $iterm]
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + double($x) / $dbu}]
    set sum_y [expr {$sum_y + double($y) / $dbu}]
  }
}
if { ![llength $loads] } {
  error "no west-end registers on the clock"
}
set count [llength $loads]
set west_net [wfe_clock_buffer clk_tap_west $quarter_net [expr {$sum_x / $count}] [expr {$sum_y / $count}] $loads]
dict set ::wfe_free_buffers [[[$west_net getFirstOutput] getInst] getName] 0

# what the tree builder gets: the free branches, the west end, the APB
# clock and every gated net below them and below the lane taps
set tree_nets {}
dict for {name lane} $::wfe_free_buffers {
  lappend tree_nets [[[$block findInst $name] findITerm Y] getNet]
}

# The APB clock has no designed structure and gets a stock tree from its pin.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [$block findBTerm [get_full_name $source]]
    if { $port != "NULL" && [$port getName] ne "clk" } {
      lappend tree_nets [$port getNet]
    }
  }
}

set roots [concat $tree_nets [lmap tap $::wfe_tap_nets { $block findNet $tap }]]
foreach net $roots {
  foreach gated [wfe_gated_nets $net] {
    if { ![dict exists $::wfe_local_nets [$gated getName]] } {
      lappend tree_nets $gated
    }
  }
}
set names [lmap net $tree_nets { $net getName }]
utl::info FLW 201 "tree builder nets: $names"
set ::env(CTS_ARGS) [list -clk_nets $names -buf_list $::wfe_tree_buffer \
  -root_buf $::wfe_tree_buffer -sink_clustering_enable]
