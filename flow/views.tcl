source flow/open.tcl

# the clock port gets no driving cell, which write_timing_model would count into every arc
set ::writing_views 1
load_stage $::env(VIEW_STAGE)
set design $::env(DESIGN_NAME)

# A routed checkpoint has its clock tree and its wires; an earlier one is timed on ideal clocks and
# the placement estimate.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set ::clock_tree_built 1
    read_constraints
    # without -for_timing the extracted wires never reach the timer
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
} else {
    estimate_parasitics -placement
}
puts "views of $design from $::env(VIEW_STAGE), [expr {$routed ? {extracted, propagated clocks} : {placement estimate, ideal clocks}}]"

# abstract
if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF).tmp
    file rename -force $::env(VIEW_LEF).tmp $::env(VIEW_LEF)
}

# timing view of the one corner loaded
if {[info exists ::env(VIEW_LIB)]} {
    write_timing_model -library_name ${design}_$::env(VIEW_CORNER) -cell_name $design $::env(VIEW_LIB).tmp
    file rename -force $::env(VIEW_LIB).tmp $::env(VIEW_LIB)
}
