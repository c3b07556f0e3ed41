# Synthesis: the platform's script, with clock gates inferred before flop mapping

# Flops that share a clock and an enable go behind one ICG instead of taking
# a mux each, once a group holds 8 or more. The stock script imports the Yosys
# commands again, and that import leaves a command of the same name in place,
# so this wrapper stays in force. Flops whose synchronous reset overrides the
# enable keep their mux, because gating them would hold off the reset.
yosys -import
rename dfflibmap wfe_platform_dfflibmap
proc dfflibmap { args } {
  clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 8
  wfe_platform_dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
