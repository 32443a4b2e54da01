set sdc_dir [file dirname [info script]]

# shift clock
create_clock -name scan_clk -period 10000 [get_ports core_clk]

set_clock_uncertainty -setup 38 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

source [file join $sdc_dir grade.sdc]

# scan_en is data here, not a constant: it is high while the chains shift, selects every flop's scan input and
# holds every clock gate open by its test enable, and the capture edge after the last shift follows its fall
# within one scan_clk period. It is timed against scan_clk with the scan ports' budget, setup and hold.
set scan_free 1

# the functional pins keep their budgets against the shift clock, and the scan pins take the top's 2.5 ns
# and 50 ps for its port buffer
set core_side scan_clk
set scan_budget 2550
source [file join $sdc_dir cas_slice.ports.sdc]
