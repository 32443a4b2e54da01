set sdc_dir [file dirname [info script]]

# core clock
create_clock -name core_clk -period 1250 [get_ports core_clk]

# the AXI clock gate passes every second core_clk pulse, so axil_clk rises with core_clk and falls after its
# high phase. It is generated at the gate output, where the tree builder can take it.
create_generated_clock -name axil_clk -source [get_ports core_clk] -edges {1 2 5} [get_pins u_axil_clock.u_gate.u_cell/GCLK]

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

# port budgets; the scan ports are timed in this mode too, at the cluster ports' 600 ps
set core_side core_clk
set axil_side axil_clk
set scan_budget 600
source [file join $sdc_dir cas_sequencer.ports.sdc]
