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
# within one scan_clk period. It is timed against scan_clk with the scan ports' budget, setup and hold. The AXI
# registers shift on scan_clk through their clock gate, and no axil_clk is defined.
set scan_free 1

# the functional ports keep their budgets against the shift clock, and the scan ports take 2.5 ns
set core_side scan_clk
set axil_side scan_clk
set scan_budget 2500
source [file join $sdc_dir cas_sequencer.ports.sdc]
