# Power grid: cell rails, M5 and M6 in the strip, M7 straps over everything, M8 and M9 mesh
# under the bumps
source [file join [file dirname [info script]] plan.tcl]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Mesh sizes
# M7 pairs every 5.4 um, since the strip's cells and SRAMs draw their current down through M7 and
# global routing uses under a fifth of M7
set m7_width 0.544
set m7_pitch 5.4
# M8 carries the current from the M9 straps sideways, up to 24 um out to the die's edges, and the
# strip draws about five times the tiles' power density. Straps just under M8's 2 um limit, at its
# 1 um wide-metal spacing, give it four times the conductance of a 1.6 um pair every 20 um, which
# left 25 mV of drop at the strip's east edge.
set m8_width 1.8
set m8_pitch 5.6
# M9 straps just under the layer's 2 um width limit, since the current runs along them from each
# bump
set m9_width 1.8
set m9_pitch $::plan::bump_pitch

# M9 straps of each rail run under its bump columns, starting from the westmost column
set vdd_bump_x [lindex [::plan::bumps VDD] 0 0]
set vss_bump_x [lindex [::plan::bumps VSS] 0 0]
if {$vss_bump_x < $vdd_bump_x} {
  set m9_first GROUND
  set m9_offset [expr {$vss_bump_x - $::plan::core_lx}]
} else {
  set m9_first POWER
  set m9_offset [expr {$vdd_bump_x - $::plan::core_lx}]
}
set bump_file [open $::env(REPORTS_DIR)/bumps.csv w]
puts $bump_file "net,x_um,y_um"
foreach net {VDD VSS} {
  foreach point [::plan::bumps $net] {
    puts $bump_file [format "%s,%.3f,%.3f" $net {*}$point]
  }
}
close $bump_file
puts "Bumps: [llength [::plan::bumps VDD]] VDD and [llength [::plan::bumps VSS]] VSS at $::plan::bump_pitch um per rail"

define_pdn_grid -name top -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
  -pitch $m7_pitch -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] \
  -pitch $m8_pitch -offset 1.0 -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
  -pitch $m9_pitch -offset $m9_offset -starts_with $m9_first -extend_to_boundary

# Vias: V6 and V8 cuts at a wider pitch than the generator's, which the rule deck refuses
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tiles: the M7 straps land on each tile's M6 grid
define_pdn_grid -name tile -macro -cells eq_tile -voltage_domains CORE -halo 0
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078

# SRAMs: their supply pins are M4 bars across the macro, reached by M5 straps over it
define_pdn_grid -name ram -macro -cells {fakeregfile_128x64 fakeregfile_64x64} -voltage_domains CORE \
  -halo 0
# The drop analysis feeds each SRAM's whole current into its pins at the macro's centre, so a
# pair of M5 straps and a pair of M7 straps straddle that centre. The M7 pair takes the current
# straight from M8, which spares 4 mV of M6 between the top grid's M7 straps and the centre.
# Both SRAMs are 8.36 um wide, and the ground strap of each pair comes first.
add_pdn_stripe -grid ram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.844
add_pdn_stripe -grid ram -layer M7 -width 0.544 -spacing 0.456 -pitch 16.72 -offset 3.68
add_pdn_connect -grid ram -layers {M4 M5}
add_pdn_connect -grid ram -layers {M5 M6}
add_pdn_connect -grid ram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid ram -layers {M7 M8}
