source flow/open.tcl
load_stage 5_scan_stitch

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# slew, capacitance and the scan enable tree
repair_design
detailed_placement

# setup on ideal clocks, with the derates and uncertainty of the constraints
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
detailed_placement

# timing repair moves cells along late paths, which stretches some other nets past the slew limit
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose

report_design_area
save_stage 6_detail_place
