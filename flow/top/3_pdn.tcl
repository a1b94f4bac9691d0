source flow/common/setup.tcl
load_stage $build/2_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# mesh: rails on M1 and M2, M5 straps in the spine and channels, M8 across the die, M9 under the bumps. The M8 pairs
# repeat every 10 um: every 20 um the static drop reached 2.245% on VDD at the east lane and 2.039% on VSS at the
# trunk's root against the top's 2%, since the mesh conducts along x through M8 alone, and M8 takes no strap wider
# than 2 um; twice the pairs halve the M8 run's resistance and double the stacks down to the lanes' M5 pins
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid top -layer M8 -width 1.6 -pitch 10.0 -offset 2.0
# M9 pairs repeat every 5 um, so that every 16 um bump on the 50 um grid covers at least two straps of its rail
add_pdn_stripe -grid top -layer M9 -width 1.5 -pitch 5.0 -offset 1.75 -starts_with POWER
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# the stacks pass M6 and M7 with cuts 0.08 um apart, as the V6 spacing rule needs, and at most six rows of cuts: a
# stack as tall as the 1.6 um M8 strap leaves an M6 shape 1.57 um tall, over the 640 nm that rule M6.W.2 allows
# (2,425 markers in the sign-off run of 13:23); six rows leave 0.45 um
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.08 -max_rows 6
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# lanes: their M5 strap pins drop from M8
define_pdn_grid -macro -name lane -cells bmrx_lane -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid lane -layers {M5 M8} -cut_pitch 0.08 -max_rows 6

# SRAMs: M5 straps across the M4 rails, and up to M8
define_pdn_grid -macro -name sram -cells fakeram_256x128 -voltage_domains CORE -halo 1.0 -grid_over_boundary
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.6 -pitch 2.4 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.08 -max_rows 6

pdngen
run_hook after_pdn

save_stage 3_pdn
