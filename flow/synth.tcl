# Synthesis: the platform's script, with clock gates inferred before flop mapping

set flow_dir [file dirname [file normalize [info script]]]

# Flops that share a clock and an enable go behind one ICG instead of taking
# a mux each, once a group holds 8 or more. A lane's groups hold 1 to 3 flops
# or 11 and more, and a gate costs about two muxes, so any minimum from 4 to 11
# gives the same gates. Flops whose synchronous reset overrides the enable
# keep their mux, because gating them would hold off the reset.
# The stock script imports the Yosys commands again, and that import leaves a
# command of the same name in place, so these wrappers stay in force.
#
# A gate's clock leads its registers by the gate and the tree below it, so
# its enable must arrive that much earlier than their data would. In place-8
# the enables of these registers come from the pointers' compare chains and
# the rebuild bookkeeping, and missed the gates' check by 60 to 358 ps after
# the tree. With WFE_UNGATE_DEEP_ENABLES set they keep their enable muxes,
# which dffunmap puts back ahead of the gating. After the RTL moved the
# shallow causes (run gate-enables-1), what is left is the row hand-off from
# the current-row reader to the frame, whose enable is the pointers' finish
# decision, and the pointer loop's own results (back_key, prev_key,
# front_fetch) and the rebuild's word row.
set ::wfe_ungated {
  row_position_inverted row_error_inverted row_number_inverted row_value_true
  row_start_threshold_inverted row_end_threshold_inverted row_part_inverted
  row_new_partition_inverted row_first_inverted row_floor row_config_inverted
  value_n first position part index_error cfg floor_row last_row
  start_threshold end_threshold
  back_key prev_key front_fetch word_row_inverted
  window_key_n done_suffix_n first_index
}

yosys -import
rename dfflibmap wfe_platform_dfflibmap
proc dfflibmap { args } {
  if { $::env(WFE_UNGATE_DEEP_ENABLES) } {
    # Flip-flops by their names after the platform's renames, and by their
    # output wires, which keep the register's name where a flip-flop does not.
    set wires {}
    set cells {}
    foreach name $::wfe_ungated {
      lappend wires w:$name %u w:*.$name %u
      lappend cells c:$name %u [format {c:%s[[]*} $name] %u
      lappend cells c:*.$name %u [format {c:*.%s[[]*} $name] %u
    }
    dffunmap -ce-only {*}[lreplace $wires 1 1] {%ci1:+[Q]} {*}$cells
  }
  clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 8
  wfe_platform_dfflibmap {*}$args
}

# ABC can reduce a gate's enable to a constant 1. OpenSTA then times only the
# falling edge through the gate, so the flops behind it read as unclocked.
# Such a gate goes before the tie cells are mapped, and its flops take the
# clock in front of it.
rename hilomap wfe_platform_hilomap
proc hilomap { args } {
  techmap -map [file join $::flow_dir clock_gate_open.v] t:ICGx1_ASAP7_75t_R
  opt_clean -purge
  wfe_platform_hilomap {*}$args
}

# The platform's ABC script balances the logic five times before it maps.
# The lane's control and window logic is mapped in one pass of delay-driven
# mapping with area recovery instead (abc_logic.script), which maps about
# 1,000 fewer cells a lane for the same unwired timing (run lane-mapping-1).
# The aggregate operators keep the platform's script, which maps their
# adders for delay.
rename abc wfe_platform_abc
proc abc { args } {
  set script [lsearch $args -script]
  set logic_args [lreplace $args $script+1 $script+1 [file join $::flow_dir abc_logic.script]]
  wfe_platform_abc {*}$args wfe_combine* wfe_reduce*
  wfe_platform_abc {*}$logic_args * wfe_combine* %d wfe_reduce* %d
}

source $::env(SCRIPTS_DIR)/synth.tcl
