source flow/open.tcl
load_stage 1_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails and the slice's own M5/M6 straps wherever cells stand, M7 straps down to the slices, and the
# M8/M9 mesh, whose M9 straps are the pins that meet the bumps
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach layer {M5 M6 M7 M8 M9} {
    lassign $::env(PDN_${layer}_STRAPS) width spacing pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# The deck wants wider via spacing above M5 than pdngen gives by default, so the cuts of each via array
# are spread to the pitch that passed there.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# the slices' M6 supply pins join the M7 straps that cross them
set blocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend blocks [[$inst getMaster] getName]
    }
}
define_pdn_grid -name blocks -macro -cells [lsort -unique $blocks] -halo {0 0 0 0}
add_pdn_connect -grid blocks -layers {M6 M7} -cut_pitch 0.078

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_pdn
