# LEF abstract and netlists of the routed block
# Run through the flow (make views) with WFE_ODB and WFE_VIEWS set.

source $::env(SCRIPTS_DIR)/util.tcl

if { ![file isfile $::env(WFE_ODB)] } {
  error "WFE_ODB: no file $::env(WFE_ODB)"
}
set name $::env(DESIGN_NAME)
set lef [file join $::env(WFE_VIEWS) $name.lef]
set netlist [file join $::env(WFE_VIEWS) $name.v]
set powered_netlist [file join $::env(WFE_VIEWS) ${name}_pg.v]

set_thread_count $::env(NUM_CORES)
read_db $::env(WFE_ODB)

write_abstract_lef -bloat_occupied_layers $lef

# netlists
# The powered netlist keeps taps, fill and decap, because the decap cells
# hold devices that LVS extracts from the layout.
write_verilog -remove_cells [find_physical_only_masters] $netlist
write_verilog -include_pwr_gnd $powered_netlist

foreach file [list $lef $netlist $powered_netlist] {
  if { ![file isfile $file] || [file size $file] == 0 } {
    error "$file was not written"
  }
}
