source flow/corners.tcl
load_stage 9_route

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
keep_trunks_on $::env(CLOCK_TRUNK_LAYERS)
set reports $level_dir/reports
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# Sign-off holds scan_en at 0 in the functional mode and times it against the 10 ns scan clock in the shift
# mode, where it switches between shift and capture cycles; no core_clk setup path starts there. Left free
# here at the core clock, those paths lie far behind all other ends and stall the setup repair. Their hold
# checks stay.
set_false_path -setup -from [get_ports scan_en]

# limits, setup and hold at both corners; returns the pins over a slew or capacitance limit
proc report_eco {file} {
    set summary [list \
        [format "slew over limit %d, capacitance over limit %d" \
            [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]] \
        [format "setup worst %.1f, total %.1f, endpoints %d" \
            [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::endpoint_violation_count max]] \
        [format "hold worst %.1f, endpoints %d" [sta::worst_slack -min] [sta::endpoint_violation_count min]]]
    puts "eco: [join $summary {; }]"
    set channel [open $file w]
    puts $channel [join $summary \n]
    close $channel

    report_checks -path_delay max -group_path_count 5 -format end -digits 1 >> $file
    foreach corner {ss ff} {
        report_checks -path_delay min -scenes $corner -group_path_count 5 -format end -digits 1 >> $file
    }
    report_check_types -max_slew -max_capacitance -violators -digits 1 > $file.limits
    set channel [open $file.limits]
    set limits [read $channel]
    close $channel
    file delete $file.limits
    set channel [open $file a]
    puts $channel $limits
    close $channel

    set pins {}
    foreach line [split $limits \n] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}

# A net is known by its pins and the master, place and orientation of their cells. Where that changes,
# the net's wires no longer fit.
proc net_signatures {} {
    set signatures {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

# detailed route; returns the violations left
proc route_checked {file} {
    detailed_route -output_drc $file -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
        -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
    set channel [open $file]
    set violations [regexp -all {violation type} [read $channel]]
    close $channel
    return $violations
}

proc repair_round {round over_limits} {
    set block [ord::get_db_block]
    set signatures [net_signatures]
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental

    # Design repair is held to the nets over a limit. Let loose, it also cuts the long nets into and over
    # the slices, which costs far more setup than it mends.
    set repair_nets {}
    foreach name $over_limits {
        set pins [get_pins -quiet $name]
        if {![llength $pins]} {
            set pins [get_ports -quiet $name]
        }
        foreach net [get_nets -quiet -of_objects $pins] {
            dict set repair_nets [get_full_name $net] 1
        }
    }
    if {[dict size $repair_nets]} {
        set held {}
        foreach net [$block getNets] {
            if {![$net isDoNotTouch] && ![dict exists $repair_nets [$net getName]]} {
                $net setDoNotTouch 1
                lappend held $net
            }
        }
        repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
        foreach net $held {
            $net setDoNotTouch 0
        }
    }

    # Hold is repaired only where an end misses the margin: run on a met design, the repair still pads the
    # narrow ends, about 2,300 buffers at the top, and gives up setup for it.
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
    if {[sta::worst_slack -min] < $::env(HOLD_SLACK_MARGIN)} {
        repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
    }

    # unchanged cells stay where they stand; new and resized ones are legalized around them
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    set rerouted 0
    dict for {name pins} [net_signatures] {
        if {[dict exists $signatures $name] && [dict get $signatures $name] eq $pins} {
            continue
        }
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    }
    puts "eco: round $round added [expr {[llength [$block getInsts]] - [dict size $masters]}] cells,\
        $rerouted nets to route again"

    set reports $::level_dir/reports
    global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
    set violations [route_checked $reports/eco_drc.rpt]
    if {$violations > 0} {
        error "eco: round $round left $violations routing violations"
    }

    # the kit has no diode cell, and its technology LEF no antenna rules, so this is not expected to run
    if {[check_antennas -report_file $reports/eco_antenna.rpt] > 0} {
        repair_antennas -jumper_only
        set violations [route_checked $reports/eco_drc.rpt]
        set antennas [check_antennas -report_file $reports/eco_antenna.rpt]
        if {$violations > 0 || $antennas > 0} {
            error "eco: round $round left $antennas antenna and $violations routing violations"
        }
    }
}

# Rounds go on while a limit, setup or hold is missed, since the router's detours around the new cells
# can load their wires past a limit again.
extract_parasitics -ext_model_file $rules -for_timing
set over_limits [report_eco $reports/eco_before.rpt]
set round 0
while {[llength $over_limits] || [sta::worst_slack -max] < 0 || [sta::worst_slack -min] < $::env(HOLD_SLACK_MARGIN)} {
    if {$round == $::env(ECO_ROUNDS)} {
        puts "eco: still missed after $round rounds"
        break
    }
    incr round
    repair_round $round $over_limits
    extract_parasitics -ext_model_file $rules -for_timing
    set over_limits [report_eco $reports/eco_after.rpt]
}
if {$round == 0} {
    puts "eco: nothing to repair"
    file copy -force $reports/eco_before.rpt $reports/eco_after.rpt
}
report_design_area

save_stage 9_1_eco
