source flow/open.tcl
load_stage 1_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6; the M6 straps are the block's supply pins
lassign $::env(PDN_M5_STRAPS) m5_width m5_spacing m5_pitch m5_offset
lassign $::env(PDN_M6_STRAPS) m6_width m6_spacing m6_pitch m6_offset
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# The M5 straps stop at the core edge: ending at the die edge beside the M5 signal pins, they left the pins
# no legal way in.
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the macros' M4 supply bars join the M5 straps that cross them
define_pdn_grid -name macros -macro -cells fakeregfile_128x64 -halo {0 0 0 0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_pdn
