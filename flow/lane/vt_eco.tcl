# Threshold-voltage ECO on the routed lane
#
# The lane's last setup misses sit on a few deep paths of the frame unit, and
# repair at global routing cannot close them (release-6: -33.3 ps there,
# -20.9 ps at sign-off). The kit's RVT, LVT and SLVT cells of one function
# share their size, pins and blockages and differ only in the threshold
# implant, so a cell swapped to its SLVT twin keeps every wire. This stage
# swaps cells on the failing setup paths at the slow corner, takes back any
# swap that breaks the hold margin at the fast corner, and writes the result
# as the eco's filled database; the final report and the GDS are then made
# from it as for any other variant.
#
# Inputs (environment): WFE_VT_RESULTS, the variant's results folder;
# WFE_VT_SETUP_MARGIN, WFE_VT_HOLD_MARGIN and WFE_VT_CLOCK_SLEW in ps;
# WFE_VT_ROUNDS, the most rounds; WFE_CTS_SDC, the constraints with the tree's port budgets. For a
# trial on an earlier stage, WFE_VT_ODB names another database of the
# results folder (WFE_VT_SDC its constraints), and WFE_VT_PARASITICS set to
# placement or global_route prices the wires from there instead of
# extracting them.

source $::env(SCRIPTS_DIR)/load.tcl
set vt_odb 6_final.odb
if { [info exists ::env(WFE_VT_ODB)] } {
  set vt_odb $::env(WFE_VT_ODB)
}
set vt_sdc [file rootname $vt_odb].sdc
if { [info exists ::env(WFE_VT_SDC)] } {
  set vt_sdc $::env(WFE_VT_SDC)
}
load_design $vt_odb $vt_sdc

set out_dir $::env(WFE_VT_RESULTS)
file mkdir $out_dir
set setup_margin $::env(WFE_VT_SETUP_MARGIN)
set hold_margin $::env(WFE_VT_HOLD_MARGIN)
set rounds $::env(WFE_VT_ROUNDS)

set ::clock_tree_built 1
read_sdc $::env(WFE_CTS_SDC)
set_propagated_clock [all_clocks]

# The kit's extraction rules have a single model, so both corners read the
# same parasitics.
# A swap can drop the parasitics of the nets on the cell's pins, so they are
# read again after every round of swaps: the wires do not change.
set ::vt_estimate extract
if { [info exists ::env(WFE_VT_PARASITICS)] } {
  set ::vt_estimate $::env(WFE_VT_PARASITICS)
}
if { $::vt_estimate ni {extract placement global_route} } {
  utl::error FLW 269 "WFE_VT_PARASITICS is $::vt_estimate, not extract, placement or global_route"
}
set ::vt_spef [file join $out_dir before.spef]
if { $::vt_estimate ne "extract" } {
  utl::warn FLW 268 "trial: wires priced from $::vt_estimate, not extracted"
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::vt_spef
}

proc vt_parasitics {} {
  switch $::vt_estimate {
    placement { estimate_parasitics -placement }
    global_route { estimate_parasitics -global_routing }
    default {
      foreach corner {slow fast} {
        read_spef -corner $corner $::vt_spef
      }
    }
  }
}
vt_parasitics

proc vt_worst { corner delay } {
  set ends [find_timing_paths -corner $corner -path_delay $delay \
    -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if { [llength $ends] == 0 } {
    utl::error FLW 260 "no $delay path at the $corner corner"
  }
  return [get_property [lindex $ends 0] slack]
}

proc vt_report { label } {
  utl::info FLW 261 [format "%s: setup %.2f ps at slow, hold %.2f ps at fast, %.2f ps at slow" \
    $label [vt_worst slow max] [vt_worst fast min] [vt_worst slow min]]
  report_tns
  report_checks -corner slow -path_delay max -group_path_count 10 \
    -endpoint_path_count 1 -format end
  report_checks -corner fast -path_delay min -group_path_count 1 \
    -endpoint_path_count 1 -sort_by_slack
}

# The SLVT twin of a cell of another threshold, or "" where it has none.
# Registers, latches, clock gates and the clock tree keep their cells: their
# timing sets the clock arrival and the port budgets.
proc vt_twin { inst } {
  set master [[$inst getMaster] getName]
  if { ![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base vt] } {
    return ""
  }
  if { [regexp {^(DFF|SDF|DHL|DLL|ICG|CKINV|TAPCELL|FILLER|DECAP|TIE)} $base] } {
    return ""
  }
  if { [$inst isBlock] } {
    return ""
  }
  set twin "${base}_ASAP7_75t_SL"
  if { [get_lib_cells -quiet */$twin] eq "" } {
    return ""
  }
  return $twin
}

# The timer follows the master swap through the database's callbacks.
proc vt_swap { inst master } {
  set to [[ord::get_db] findMaster $master]
  if { $to eq "NULL" } {
    utl::error FLW 274 "no master $master for [$inst getName]"
  }
  $inst swapMaster $to
}

proc vt_on_clock { inst } {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" } continue
    if { [$net getSigType] eq "CLOCK" } {
      return 1
    }
  }
  return 0
}

set block [ord::get_db_block]
set hold_before [vt_worst fast min]
set hold_before_slow [vt_worst slow min]
vt_report "before the swap"

# Each round takes the paths under the margin, one a failing endpoint, and
# swaps the cell with the largest stage delay on each that has a twin. A
# cell whose swap was taken back is not tried again.
# The rounds stop once a round leaves as many endpoints under the margin as
# the one before: later swaps then only shave paths that stay failing.
set swapped {}
set barred {}
set previous_count -1
for { set round 1 } { $round <= $rounds } { incr round } {
  set ends [find_timing_paths -corner slow -path_delay max -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $setup_margin]
  if { [llength $ends] == 0 } {
    break
  }
  if { $previous_count >= 0 && [llength $ends] >= $previous_count } {
    utl::info FLW 278 "round $round: still [llength $ends] endpoints under the margin, swaps stop"
    break
  }
  set previous_count [llength $ends]
  set picked {}
  foreach end $ends {
    set best ""
    set best_delay 0
    set previous ""
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if { $previous ne "" && [get_property $pin direction] eq "output" } {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set inst_name [$inst getName]
        set delay [expr {$arrival - $previous}]
        if { ![dict exists $barred $inst_name] \
               && ![dict exists $picked $inst_name] \
               && [vt_twin $inst] ne "" && ![vt_on_clock $inst] \
               && $delay > $best_delay } {
          set best $inst_name
          set best_delay $delay
        }
      }
      set previous $arrival
    }
    if { $best ne "" } {
      dict set picked $best 1
    }
  }
  if { [dict size $picked] == 0 } {
    utl::warn FLW 262 "round $round: [llength $ends] endpoints under the margin and no cell left to swap"
    break
  }
  foreach name [dict keys $picked] {
    set inst [$block findInst $name]
    set from [[$inst getMaster] getName]
    vt_swap $inst [vt_twin $inst]
    dict set swapped $name $from
  }
  vt_parasitics
  utl::info FLW 263 [format "round %d: %d endpoints under %.1f ps, %d cells swapped, worst %.2f ps" \
    $round [llength $ends] $setup_margin [dict size $picked] [vt_worst slow max]]

  # A faster cell can break hold at either corner, on its own path or, by
  # its input capacitance, on a path through a net that it loads: the swaps
  # on a path under the hold floor, or on its nets, go back and stay barred.
  set hold_floor [expr {min($hold_margin, $hold_before)}]
  set hold_floor_slow [expr {min($hold_margin, $hold_before_slow)}]
  foreach {corner floor} [list fast $hold_floor slow $hold_floor_slow] {
    foreach end [find_timing_paths -corner $corner -path_delay min -group_path_count 1000 \
                   -endpoint_path_count 1 -slack_max $floor] {
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set names [list [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]]
        foreach net [get_nets -quiet -of_objects $pin] {
          foreach load [get_pins -quiet -of_objects $net] {
            set load_cell [get_cells -quiet -of_objects $load]
            if { $load_cell ne "" } {
              lappend names [[sta::sta_to_db_inst $load_cell] getName]
            }
          }
        }
        foreach inst_name $names {
          if { [dict exists $swapped $inst_name] } {
            vt_swap [$block findInst $inst_name] [dict get $swapped $inst_name]
            dict unset swapped $inst_name
            dict set barred $inst_name 1
            utl::info FLW 264 "$inst_name back to its own cell: hold at $corner"
          }
        }
      }
    }
  }
  vt_parasitics
}

# Useful skew on the clock leaves and the branches above them
# The failing paths are mostly SLVT already, and the rest of each miss is
# skew: the capture register's leaf of the LVT tree runs early, or the
# launch register's late. A leaf buffer's RVT twin delays its registers by a
# few ps and its SLVT twin advances them, with no wire changed. The buffer
# that drives the leaf moves the leaf and its neighbours together, which
# serves where the leaf alone runs out of thresholds or carries the launch
# register of another failing path. Each swap is tried alone and kept only
# if the worst setup slack at the slow corner rises, or stays and the total
# improves, while both hold floors stand and the buffer's clock slew stays
# under WFE_VT_CLOCK_SLEW at the slow corner. Each buffer is tried once in
# each direction, so that a leaf swapped later for one path can come back
# when it launches a worse one (lane-10: clkbuf_leaf_162, swapped to RVT
# as a capture leaf in round 1, launched the worst path at sign-off).
set clock_slew_limit $::env(WFE_VT_CLOCK_SLEW)

proc vt_leaf { inst } {
  set clock [$inst findITerm CLK]
  if { $clock eq "NULL" || [$clock getNet] eq "NULL" } {
    return ""
  }
  set driver [[$clock getNet] getFirstOutput]
  if { $driver eq "NULL" } {
    return ""
  }
  set leaf [$driver getInst]
  if { ![regexp {^(BUF|INV|CKINV)} [[$leaf getMaster] getName]] } {
    return ""
  }
  return $leaf
}

# The clock buffer that drives a leaf buffer, or ""
proc vt_branch { leaf } {
  foreach iterm [$leaf getITerms] {
    if { ![$iterm isInputSignal] } continue
    set net [$iterm getNet]
    if { $net eq "NULL" } continue
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return ""
    }
    set branch [$driver getInst]
    if { ![regexp {^BUF} [[$branch getMaster] getName]] } {
      return ""
    }
    return $branch
  }
  return ""
}

proc vt_state {} {
  set tns 0.0
  foreach end [find_timing_paths -corner slow -path_delay max -group_path_count 5000 \
                 -endpoint_path_count 1 -slack_max 0] {
    set tns [expr {$tns + [get_property $end slack]}]
  }
  return [list [vt_worst slow max] $tns [vt_worst fast min] [vt_worst slow min]]
}

proc vt_leaf_slew { leaf } {
  set worst 0.0
  set net [[$leaf findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } continue
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if { $pin eq "" } {
      utl::warn FLW 275 "no timing pin for [[$iterm getInst] getName]: the leaf counts as too slow"
      return 1e9
    }
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

set leaf_swaps {}
set leaf_tried {}

# Clock leaves of the macros
# A leaf that carries a macro's clock pins (25 fF each) beside registers
# reached 65.3 ps of clock slew at TT on the far register (lane-10), against
# 60. Its SLVT twin drives harder through the same pins and wires. The swap
# goes back if a hold floor falls or the worst setup slack drops.
set macro_leaves {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL" } continue
    set leaf [[$net getFirstOutput] getInst]
    if { [regexp {^(BUF.*)_ASAP7_75t_(L|R)$} [[$leaf getMaster] getName] -> base] } {
      dict set macro_leaves [$leaf getName] "${base}_ASAP7_75t_SL"
    }
  }
}
set state [vt_state]
dict for {name to} $macro_leaves {
  set leaf [$block findInst $name]
  set from [[$leaf getMaster] getName]
  vt_swap $leaf $to
  vt_parasitics
  set trial [vt_state]
  lassign $trial wns_new tns_new hold_fast hold_slow
  if { $wns_new >= [lindex $state 0] - 0.01 \
         && $hold_fast >= min($hold_margin, $hold_before) - 0.01 \
         && $hold_slow >= min($hold_margin, $hold_before_slow) - 0.01 } {
    dict set leaf_swaps $name $from
    dict set leaf_tried "$name earlier" 1
    dict set leaf_tried "$name later" 1
    set state $trial
    utl::info FLW 276 [format "%s %s to %s for its macro clock pins: worst %.2f ps" $name $from $to $wns_new]
  } else {
    vt_swap $leaf $from
    vt_parasitics
    utl::warn FLW 277 [format "%s keeps %s: worst %.2f ps, hold %.2f ps at fast, %.2f ps at slow" \
      $name $from $wns_new $hold_fast $hold_slow]
  }
}

utl::info FLW 270 [format "clock leaves: start at %.2f ps, total %.2f ps" {*}[lrange $state 0 1]]
# Whether a swap keeps the parasitics read before it: with extracted wires
# it should, and the one test below saves a read for every later trial.
set ::vt_reread 1
proc vt_trial_parasitics {} {
  if { $::vt_reread } {
    vt_parasitics
  }
}

for { set round 1 } { $round <= $rounds } { incr round } {
  set ends [lrange [find_timing_paths -corner slow -path_delay max -group_path_count 200 \
    -endpoint_path_count 1 -slack_max $setup_margin -sort_by_slack] 0 29]
  set trials {}
  foreach end $ends {
    set capture [get_cells -quiet -of_objects [get_property $end endpoint]]
    set launch [get_cells -quiet -of_objects [get_property $end startpoint]]
    foreach {cell direction} [list $capture later $launch earlier] {
      if { $cell eq "" } continue
      set leaf [vt_leaf [sta::sta_to_db_inst $cell]]
      if { $leaf eq "" } continue
      foreach buffer [list $leaf [vt_branch $leaf]] {
        if { $buffer eq "" } continue
        set key "[$buffer getName] $direction"
        if { [dict exists $leaf_tried $key] } continue
        dict set leaf_tried $key 1
        lappend trials $buffer $direction
      }
    }
  }
  if { [llength $trials] == 0 } {
    break
  }
  set kept 0
  foreach {leaf direction} $trials {
    set name [$leaf getName]
    set from [[$leaf getMaster] getName]
    if { ![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $from -> base vt] } continue
    set order {SL L R}
    set index [lsearch $order $vt]
    set index [expr {$direction eq "later" ? $index + 1 : $index - 1}]
    if { $index < 0 || $index >= [llength $order] } continue
    set to "${base}_ASAP7_75t_[lindex $order $index]"
    if { [get_lib_cells -quiet */$to] eq "" } continue
    vt_swap $leaf $to
    if { $round == 1 && $::vt_estimate eq "extract" && $::vt_reread } {
      set unread [vt_state]
      vt_parasitics
      set trial [vt_state]
      set same 1
      foreach a $unread b $trial {
        if { abs($a - $b) > 0.01 } {
          set same 0
        }
      }
      set ::vt_reread [expr {!$same}]
      utl::info FLW 273 "a swap [expr {$same ? {keeps} : {drops}}] the parasitics: they are\
        [expr {$same ? {not read again} : {read again after every trial}}]"
    } else {
      vt_trial_parasitics
      set trial [vt_state]
    }
    lassign $state wns tns
    lassign $trial wns_new tns_new hold_fast hold_slow
    set better [expr {$wns_new > $wns + 0.05 || ($wns_new > $wns - 0.01 && $tns_new > $tns + 0.05)}]
    set safe [expr {$hold_fast >= min($hold_margin, $hold_before) - 0.01 \
                      && $hold_slow >= min($hold_margin, $hold_before_slow) - 0.01 \
                      && [vt_leaf_slew $leaf] <= $clock_slew_limit}]
    if { $better && $safe } {
      if { ![dict exists $leaf_swaps $name] } {
        dict set leaf_swaps $name $from
      }
      set state $trial
      incr kept
      utl::info FLW 271 [format "%s %s to %s (%s): worst %.2f ps, total %.2f ps" \
        $name $from $to $direction $wns_new $tns_new]
    } else {
      vt_swap $leaf $from
      vt_trial_parasitics
    }
  }
  utl::info FLW 272 "clock leaves, round $round: [expr {[llength $trials] / 2}] tried, $kept kept"
  if { $kept == 0 } {
    break
  }
}

vt_parasitics
vt_report "after the swap"
set hold_after [vt_worst fast min]
set hold_after_slow [vt_worst slow min]
if { $hold_after < min($hold_margin, $hold_before) - 0.05 \
       || $hold_after_slow < min($hold_margin, $hold_before_slow) - 0.05 } {
  utl::error FLW 265 "hold fell to $hold_after ps at fast and $hold_after_slow ps at slow"
}

# The swaps go to a listing, and flow/lane/vt_apply.tcl makes them on the
# routed database as the router left it: the extraction above rewrites the
# wires in its own order, and a database written from this session lost the
# router's patches (lane-10: 80% of the wire entries, thousands of M2 and
# M3 minimum-area and spacing misses at sign-off).
set listing [open [file join $out_dir vt_swaps.txt] w]
puts $listing "# threshold swaps on the routed lane: instance, former cell, new cell"
set block [ord::get_db_block]
foreach swaps [list $swapped $leaf_swaps] {
  dict for {name from} $swaps {
    set to [[[$block findInst $name] getMaster] getName]
    if { $to ne $from } {
      puts $listing "$name $from $to"
    }
  }
}
close $listing
set clock_swaps 0
dict for {name from} $leaf_swaps {
  if { [[[$block findInst $name] getMaster] getName] ne $from } {
    incr clock_swaps
  }
}
utl::info FLW 266 "[dict size $swapped] cells swapped to SLVT, [dict size $barred] barred for hold,\
  $clock_swaps clock buffers swapped"

set unswapped 0
dict for {name from} $swapped {
  if { ![string match *_SL [[[$block findInst $name] getMaster] getName]] } {
    incr unswapped
  }
}
if { $unswapped } {
  utl::error FLW 267 "$unswapped listed cells are not SLVT"
}
