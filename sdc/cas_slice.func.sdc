set sdc_dir [file dirname [info script]]

# core clock
create_clock -name core_clk -period 1250 [get_ports core_clk]

set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

source [file join $sdc_dir grade.sdc]

# scan is off in functional mode. The layout flow may set ::scan_en_free to time scan_en and the scan paths at
# the core clock as well, so that their hold is repaired before the shift mode is signed off.
if {[info exists ::scan_en_free] && $::scan_en_free} {
    set scan_free 1
} else {
    set scan_free 0
    set_case_analysis 0 [get_ports scan_en]
}

# port budgets; the scan pins take the top's 600 ps and 50 for its port buffer
set core_side core_clk
set scan_budget 650
source [file join $sdc_dir cas_slice.ports.sdc]
