# Power grid of the tile, M1 to M6, with its own M6 straps as the pins that the top joins

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6
set pitch $::env(PDN_STRAP_PITCH_UM)
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width $::env(PDN_M5_WIDTH_UM) -spacing 0.072 \
  -pitch $pitch -offset [expr {$pitch / 2}]
add_pdn_stripe -grid tile -layer M6 -width $::env(PDN_M6_WIDTH_UM) -spacing 0.096 \
  -pitch $pitch -offset [expr {$pitch / 2}]
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
