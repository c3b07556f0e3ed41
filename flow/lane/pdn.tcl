# Lane grid: M1 and M2 rails, straps on M5 to M7, supply pins on M7

# The top's M8 straps cross the M7 pins, and the vias at the crossings feed
# the lane. M8 and M9 stay free for the top.
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.96 -pitch 10.8 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The stock via arrays between M6 and M7 break V6 spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# memories: their supply pins are M4 bars across the whole macro, so M5
# straps over each macro pick them up
define_pdn_grid -name memories -macro -voltage_domains CORE \
  -cells {fakeram_256x128 fakeregfile_128x64} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
