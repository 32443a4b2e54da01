set top $::env(DESIGN_NAME)
set out $::env(SYNTH_NETLIST)
set_thread_count $::env(TOOL_THREADS)

# libraries, macro view last
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
}
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
source $::env(PLATFORM_DIR)/setRC.tcl

# scan flops come from layout, which swaps them for the plain flops
set_dont_use [concat $::env(DONT_USE_CELLS) SDF*]
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set files {}
set list [open $::env(RTL_LIST)]
foreach line [split [read $list] \n] {
    set line [string trim $line]
    if {$line ne ""} {
        lappend files $line
    }
}
close $list
set boxes {}
foreach box $::env(SYNTH_BLACKBOXES) {
    lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}$files

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FILE)

synthesize -effort medium -stages $::env(SYNTH_STAGES)

report_results
report_cell_usage > [file rootname $out].cells.rpt
report_estimate > [file rootname $out].estimate.rpt
write_netlist $out
