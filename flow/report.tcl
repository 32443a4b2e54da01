source flow/open.tcl
load_stage 6_detail_place

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement
set reports $level_dir/reports

# setup at the slow corner
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} -digits 1 > $reports/placed_setup.rpt
report_worst_slack -max -digits 1 > $reports/placed_wns.rpt
report_tns -digits 1 >> $reports/placed_wns.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/placed_limits.rpt
report_design_area > $reports/placed_area.rpt

# cells by threshold flavour
set block [ord::get_db_block]
set counts {R 0 L 0 SL 0 macro 0 tap 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict incr counts macro
    } elseif {[string match TAPCELL* [$master getName]]} {
        dict incr counts tap
    } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
        dict incr counts $vt
    }
}
set logic [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set out [open $reports/placed_cells.rpt w]
puts $out "cells $logic"
foreach vt {R L SL} {
    puts $out [format "%-4s %6d %5.1f%%" $vt [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $logic}]]
}
puts $out "taps [dict get $counts tap]"
puts $out "macros [dict get $counts macro]"
close $out

write_verilog $level_dir/placed.v
write_def $level_dir/placed.def
