source flow/corners.tcl
load_stage 7_cts

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
keep_trunks_on $::env(CLOCK_TRUNK_LAYERS)
set reports $level_dir/reports

global_route -congestion_report_file $reports/congestion.rpt -verbose

# timing on the global routes, at the slow corner for setup and both for hold
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The tree builder sizes its cells for its own estimates, and the trunk layers read slower on the routes.
for {set round 0} {$round < 3 && [strengthen_clock_drivers]} {incr round} {
    estimate_parasitics -global_routing
}

repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $reports/global_route_wns.rpt
report_worst_slack -min -digits 1 >> $reports/global_route_wns.rpt
report_tns -digits 1 >> $reports/global_route_wns.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} -digits 1 > $reports/global_route_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap input_pins fanout} -digits 1 > $reports/global_route_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/global_route_limits.rpt
report_clock_skew -digits 1 > $reports/global_route_clock.rpt
report_design_area

save_stage 8_global_route
