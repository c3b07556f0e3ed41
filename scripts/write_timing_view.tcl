# SPEF and timing model of the routed block at one corner
# Run through the flow (make views) with WFE_ODB, WFE_CORNER, WFE_MODEL_SDC and WFE_VIEWS set.

foreach name {WFE_ODB WFE_MODEL_SDC} {
  if { ![file isfile $::env($name)] } {
    error "$name: no file $::env($name)"
  }
}
set corner $::env(WFE_CORNER)
# The typical view serves the top's power and drop analysis, which sign-off
# runs at TT.
switch $corner {
  slow { set libraries $::env(SLOW_LIB_FILES) }
  fast { set libraries $::env(FAST_LIB_FILES) }
  typical { set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] }
  default { error "corner $corner is not slow, fast or typical" }
}
set name $::env(DESIGN_NAME)
set spef [file join $::env(WFE_VIEWS) ${name}_$corner.spef]
set liberty [file join $::env(WFE_VIEWS) ${name}_$corner.lib]

# design and this corner's libraries
# Each corner has a session of its own. With both corners loaded, the fast
# model was given the slow corner's clock-to-output, which hides hold misses
# at the top.
set_thread_count $::env(NUM_CORES)
read_db $::env(WFE_ODB)
define_corners $corner
foreach library $libraries {
  read_liberty -corner $corner $library
}

# routed signal nets
set block [ord::get_db_block]
set routed 0
set unrouted {}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} || [$net isSpecial] } {
    continue
  }
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
    continue
  }
  if { [$net getWire] == "NULL" } {
    lappend unrouted [$net getName]
  } else {
    incr routed
  }
}
puts "$routed signal nets routed, [llength $unrouted] without wires"
if { [llength $unrouted] > 0 } {
  error "[llength $unrouted] signal nets of [file tail $::env(WFE_ODB)] have no wires,\
    first [lindex $unrouted 0]: the views need the routed database"
}

# extraction
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef

# Parasitics are reduced to pi models as they are read, as the delay
# calculator would do net by net, which keeps the session's memory down.
read_spef -reduce -corner $corner $spef

# constraints without the driving cell
# write_timing_model counts the clock port's driving cell into every arc
# (about 25 ps), which makes the top's hold look better than flat timing.
set ::clock_tree_built 1
read_sdc $::env(WFE_MODEL_SDC)
set_propagated_clock [all_clocks]

write_timing_model -scene $corner -library_name ${name}_$corner -cell_name $name $liberty

foreach file [list $spef $liberty] {
  if { ![file isfile $file] || [file size $file] == 0 } {
    error "$file was not written"
  }
}
