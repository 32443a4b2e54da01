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

# The top leaves design repair out here: on the band's long lane nets and the nets over the slices it put
# some 18,000 buffers and cost more setup than it mended.
if {$::env(GLOBAL_ROUTE_DESIGN_REPAIR)} {
    repair_design
}
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Setup repair may take a port's buffer out on a critical path (the cluster rsp_ready inputs), while
# sign-off wants a buffer at every port that switches: at the top such ports get one back.
proc is_buffer {iterm} {
    return [string match BUF* [[[$iterm getInst] getMaster] getName]]
}
if {$::env(PORT_BUFFERS_AFTER_REPAIR)} {
    set block [ord::get_db_block]
    set rebuffered 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] eq "core_clk"} {
            continue
        }
        set iterms [$net getITerms]
        if {[$bterm getIoType] eq "INPUT"} {
            set buffered [expr {[llength $iterms] == 1 && [is_buffer [lindex $iterms 0]]}]
        } else {
            set buffered 0
            foreach iterm $iterms {
                if {[$iterm isOutputSignal] && [is_buffer $iterm]} {
                    set buffered [expr {[llength $iterms] == 1}]
                }
            }
        }
        if {!$buffered && [llength $iterms]} {
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] -buffer_name port_buffer -net_name port_buffer_net
            incr rebuffered
        }
    }
    puts "ports buffered again: $rebuffered"
}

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
