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
# WFE_VT_SETUP_MARGIN and WFE_VT_HOLD_MARGIN in ps; WFE_VT_ROUNDS, the most
# rounds; WFE_CTS_SDC, the constraints with the tree's port budgets. For a
# trial on an earlier stage, WFE_VT_ODB names another database of the
# results folder (WFE_VT_SDC its constraints) and WFE_VT_PARASITICS=placement prices the wires from
# placement instead of extracting them.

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
set ::vt_estimate [expr {[info exists ::env(WFE_VT_PARASITICS)] \
                           && $::env(WFE_VT_PARASITICS) eq "placement"}]
set ::vt_spef [file join $out_dir before.spef]
if { $::vt_estimate } {
  utl::warn FLW 268 "trial: wires priced from placement, not extracted"
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::vt_spef
}

proc vt_parasitics {} {
  if { $::vt_estimate } {
    estimate_parasitics -placement
  } else {
    foreach corner {slow fast} {
      read_spef -corner $corner $::vt_spef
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
set swapped {}
set barred {}
for { set round 1 } { $round <= $rounds } { incr round } {
  set ends [find_timing_paths -corner slow -path_delay max -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $setup_margin]
  if { [llength $ends] == 0 } {
    break
  }
  set picked {}
  foreach end $ends {
    set best ""
    set best_delay 0
    set previous ""
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if { $previous ne "" && [get_property $pin direction] eq "output" } {
        set inst_name [get_full_name [get_cells -of_objects $pin]]
        set inst [$block findInst $inst_name]
        set delay [expr {$arrival - $previous}]
        if { $inst ne "NULL" && ![dict exists $barred $inst_name] \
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
    set twin [vt_twin $inst]
    replace_cell $name $twin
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
        set names [list [get_full_name [get_cells -of_objects $pin]]]
        foreach net [get_nets -quiet -of_objects $pin] {
          foreach load [get_pins -quiet -of_objects $net] {
            lappend names [get_full_name [get_cells -of_objects $load]]
          }
        }
        foreach inst_name $names {
          if { [dict exists $swapped $inst_name] } {
            replace_cell $inst_name [dict get $swapped $inst_name]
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

vt_report "after the swap"
set hold_after [vt_worst fast min]
set hold_after_slow [vt_worst slow min]
if { $hold_after < min($hold_margin, $hold_before) - 0.05 \
       || $hold_after_slow < min($hold_margin, $hold_before_slow) - 0.05 } {
  utl::error FLW 265 "hold fell to $hold_after ps at fast and $hold_after_slow ps at slow"
}

set listing [open [file join $out_dir vt_swaps.txt] w]
puts $listing "# cells swapped to their SLVT twin: instance, former cell"
dict for {name from} $swapped {
  puts $listing "$name $from"
}
close $listing
utl::info FLW 266 "[dict size $swapped] cells swapped to SLVT, [dict size $barred] barred for hold"

# The masters have the same size and pins, so placement and wires stand.
set moved 0
foreach inst [$block getInsts] {
  if { [dict exists $swapped [$inst getName]] && ![string match *_SL [[$inst getMaster] getName]] } {
    incr moved
  }
}
if { $moved } {
  utl::error FLW 267 "$moved listed cells are not SLVT"
}
write_db [file join $out_dir 6_1_fill.odb]
