source flow/corners.tcl
load_stage 8_global_route

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
keep_trunks_on $::env(CLOCK_TRUNK_LAYERS)
set reports $level_dir/reports

detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
set markers [finish_route]
puts "route: $markers markers left"

# the kit's technology LEF has no antenna rules, so this only confirms that nothing is left to repair
check_antennas -report_file $reports/antenna.rpt

# Extraction refuses a layout with shorts, so timing repair on extracted wires waits for a clean route;
# the markers then stand in the final checks.
if {$markers == 0} {
    set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
    extract_parasitics -ext_model_file $rules -for_timing
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    repair_routed_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
        -extract_args [list -ext_model_file $rules]
} else {
    puts "route: timing repair on extracted wires skipped, $markers markers left"
}

save_stage 9_route
