set level_dir $::env(LEVEL_DIR)
set corner $::env(FLAT_CORNER)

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

# A driver without parasitics counts only where its net has a load: unused outputs (spare register file
# bits, unconnected full adder carries) have no wire.
set failures {}
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set missing 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name] || [string match *:* $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
        puts "no parasitics: $name"
        incr missing
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
            + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
        puts "no parasitics: $name"
        incr missing
    }
}
if {$missing || ![regexp {Found 0 partially unannotated drivers} $annotation]} {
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
puts $report "flat timing at $corner: [llength $instances] block instances"
set setup [worst_slack -max]
set hold [worst_slack -min]
puts $report [format "setup WNS %.1f ps, TNS %.1f ps" $setup [total_negative_slack -max]]
puts $report [format "hold WNS %.1f ps, TNS %.1f ps" $hold [total_negative_slack -min]]
if {$setup < 0} {
    lappend failures "setup"
}
if {$hold < 0} {
    lappend failures "hold"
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

set report_dir [file dirname $::env(FLAT_REPORT)]
report_checks -path_delay max -group_path_count 5 -digits 1 > $report_dir/flat_setup_$corner.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/flat_hold_$corner.rpt
puts $report "result: [expr {[llength $failures] ? "FAIL ([join $failures {, }])" : "pass"}]"
close $report
if {[llength $failures]} {
    error "flat timing at $corner fails: [join $failures {, }]"
}
