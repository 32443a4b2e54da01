set level_dir $::env(LEVEL_DIR)
set corner $::env(FLAT_CORNER)
# reports of a mode other than the functional one carry its name
set tag $corner
if {[info exists ::env(FLAT_MODE)] && $::env(FLAT_MODE) ne "func"} {
    set tag $::env(FLAT_MODE)_$corner
}

foreach lib [concat $::env(LIB_FILES) $::env(BLOCK_LIB_FILES)] {
    read_liberty $lib
}

# every level's routed netlist, the top last
foreach block $::env(FLAT_BLOCKS) {
    read_verilog $::env(FLAT_BUILD)/$block/final.v
}
read_verilog $level_dir/final.v
link_design $::env(DESIGN_NAME)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# the top's parasitics, then each block instance's own
read_spef $level_dir/final.spef
set instances {}
foreach block $::env(FLAT_BLOCKS) {
    foreach inst [get_cells -quiet -filter "ref_name == $block" *] {
        set name [get_full_name $inst]
        read_spef -path $name $::env(FLAT_BUILD)/$block/final.spef
        lappend instances $name
    }
}
if {![llength $instances]} {
    error "no instance of $::env(FLAT_BLOCKS) in $::env(DESIGN_NAME)"
}

# every loaded net has parasitics
set failures {}
source checks/annotation.tcl
if {![all_loaded_nets_annotated]} {
    lappend failures "nets without parasitics"
}

# mean register clock latency of the top's own registers and of each block instance's
set sums {}
set counts {}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set group top
    foreach inst $instances {
        if {[string first $inst/ $name] == 0} {
            set group $inst
            break
        }
    }
    if {![dict exists $sums $group]} {
        dict set sums $group 0.0
    }
    dict incr counts $group
    dict set sums $group [expr {[dict get $sums $group] + [get_property $pin arrival_max_rise]}]
}

set report [open $::env(FLAT_REPORT) w]
puts $report "flat timing at $tag: [llength $instances] block instances"
set setup [worst_slack -max]
set hold [worst_slack -min]
puts $report [format "setup WNS %.1f ps, TNS %.1f ps" $setup [total_negative_slack -max]]
puts $report [format "hold WNS %.1f ps, TNS %.1f ps" $hold [total_negative_slack -min]]
# In the shift mode the port budgets count from the mean of every register of the flat design, the
# blocks' among them, while the top's sign-off, which reads the blocks as their views, counts them from the
# top's own registers. There only the scan_en paths and the clock latencies are judged, and the worst
# slacks are reported.
if {$tag eq $corner} {
    if {$setup < 0} {
        lappend failures "setup"
    }
    if {$hold < 0} {
        lappend failures "hold"
    }
}

# Each block's registers must see the top's mean register latency within CLOCK_MATCH ps.
set top_mean [expr {[dict get $sums top] / [dict get $counts top]}]
puts $report [format "mean register clock latency: top %.1f ps (%d registers)" $top_mean [dict get $counts top]]
foreach inst $instances {
    set mean [expr {[dict get $sums $inst] / [dict get $counts $inst]}]
    set offset [expr {$mean - $top_mean}]
    puts $report [format "  %s %.1f ps (%+.1f, %d registers)" $inst $mean $offset [dict get $counts $inst]]
    if {abs($offset) > $::env(CLOCK_MATCH)} {
        lappend failures "latency of $inst"
    }
}

# In the shift mode scan_en is data against scan_clk: its worst setup and hold slack, and the latest
# arrival and the largest slew at the pins where its tree ends (scan enables and clock-gate test enables).
if {[info exists ::env(FLAT_MODE)] && $::env(FLAT_MODE) eq "shift"} {
    # every scan flop's scan enable and every clock gate's test enable, in the top and in each block instance
    set ends [get_pins -hierarchical */SE]
    set latest 0.0
    set latest_pin ""
    set slowest 0.0
    set slowest_pin ""
    set untimed 0
    foreach pin $ends {
        if {![string is double -strict [get_property $pin arrival_max_rise]]} {
            incr untimed
        }
        foreach edge {rise fall} {
            set arrival [get_property $pin arrival_max_$edge]
            if {[string is double -strict $arrival] && $arrival > $latest} {
                set latest $arrival
                set latest_pin [get_full_name $pin]
            }
            set slew [get_property $pin slew_max_$edge]
            if {[string is double -strict $slew] && $slew > $slowest} {
                set slowest $slew
                set slowest_pin [get_full_name $pin]
            }
        }
    }
    if {![llength $ends] || $latest_pin eq "" || $slowest_pin eq ""} {
        lappend failures "scan_en reaches no timed pin"
    } elseif {$untimed} {
        lappend failures "$untimed scan enable pins without an arrival"
    } else {
        foreach check {max min} name {setup hold} {
            set path [find_timing_paths -from [get_ports scan_en] -path_delay $check -group_path_count 1]
            if {![llength $path]} {
                lappend failures "no $name path from scan_en"
                continue
            }
            set slack [get_property [lindex $path 0] slack]
            puts $report [format "scan_en %s worst slack %.1f ps, at %s" $name $slack \
                [get_full_name [get_property [lindex $path 0] endpoint]]]
            if {$slack < 0} {
                lappend failures "scan_en $name"
            }
        }
        puts $report [format "scan_en: %d scan and test enable pins; latest arrival %.1f ps at %s; largest slew %.1f ps at %s" \
            [llength $ends] $latest $latest_pin $slowest $slowest_pin]
    }
}

set report_dir [file dirname $::env(FLAT_REPORT)]
report_checks -path_delay max -group_path_count 5 -digits 1 > $report_dir/flat_setup_$tag.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/flat_hold_$tag.rpt
puts $report "result: [expr {[llength $failures] ? "FAIL ([join $failures {, }])" : "pass"}]"
close $report
if {[llength $failures]} {
    error "flat timing at $tag fails: [join $failures {, }]"
}
