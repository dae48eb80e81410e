source flow/setup.tcl
load_stage 1_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# cell rails and M9 straps, fed over M9 pins
# The straps of each net lie 10.8 um apart with the other net halfway, so a 16.72 um SRAM always has a whole
# VDD and a whole VSS strap across it. The rails run parallel to M8, so they reach M9 by stacked vias; M8
# straps between them stopped the grid generator's channel repair (PDN-0179) and are left out.
set half_pitch [expr {$::m9_pitch / 2}]
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $::strap_width -pitch $::m9_pitch -spacing [expr {$half_pitch - $::strap_width}] -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9}

# SRAM supply stripes on M4 reach the M9 straps by stacked vias
define_pdn_grid -name sram -macro -cells $::sram_master -halo [lrepeat 4 $::sram_halo]
add_pdn_connect -grid sram -layers {M4 M9}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_power_grid
