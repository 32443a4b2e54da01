source flow/open.tcl
load_stage 5_scan_stitch

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# A buffer at each output as well: sign-off wants one between a port and the logic or slice pin that
# drives it, and repairs leave port buffers in place.
buffer_ports -outputs

# slew, capacitance and the scan enable tree
repair_design
detailed_placement

# Setup on ideal clocks, twice. No slew repair follows, unlike in the slice: here it only put weak
# buffers on the long band nets of the response loop, about 100 ps worse, and cleared no violation.
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
detailed_placement
optimize_mirroring
check_placement -verbose

report_design_area
save_stage 6_detail_place
