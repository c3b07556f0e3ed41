# Power grid: rails in the top's rows, straps up to M9, the lanes fed from M8

source [file join [file dirname [info script]] partition.tcl]

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells and the block's supply pins
# The M5 offset puts a pair of straps in the middle of every gap between
# two lanes, whose rows have no other way up. The lane pitch of 183.6 um is
# a multiple of the 5.4 um strap pitch, so one offset serves every gap.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.328
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.96 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $::wfe_supply_width -spacing $::wfe_supply_spacing \
  -pitch $::wfe_supply_pitch -offset $::wfe_supply_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The stock via arrays between M6 and M7 break V6 spacing, and those between
# M8 and M9 break the GDS wire rules, so both get a coarser cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# lanes: their M7 supply pins meet the core grid's M8 straps
define_pdn_grid -name lanes -macro -voltage_domains CORE -cells wfe_lane
add_pdn_connect -grid lanes -layers {M7 M8}
