# Netlist and placement-estimated parasitics of one level's database, to try
# scripts/flat_timing.tcl before either level is routed. WFE_ODB names the
# database, WFE_CORNER the corner and WFE_OUT the folder for NAME.v and
# NAME_CORNER.spef.

source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(WFE_ODB)
set block [ord::get_db_block]
set name [$block getName]
switch $::env(WFE_CORNER) {
  slow { set libraries $::env(SLOW_LIB_FILES) }
  fast { set libraries $::env(FAST_LIB_FILES) }
}
foreach library $libraries {
  read_liberty $library
}
source $::env(LAYER_PARASITICS_FILE)

# The top's stand-in has its own cells unplaced around the fixed lanes.
set unplaced 0
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    incr unplaced
  }
}
if { $unplaced > 0 } {
  global_placement -skip_io -density 0.6
}

file mkdir $::env(WFE_OUT)
estimate_parasitics -placement -spef_file [file join $::env(WFE_OUT) ${name}_$::env(WFE_CORNER).spef]
write_verilog -remove_cells [find_physical_only_masters] [file join $::env(WFE_OUT) $name.v]
