source flow/open.tcl

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_verilog $level_dir/synth.v
link_design $::env(DESIGN_NAME)
read_constraints

# die and rows
initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) -site $::env(PLACE_SITE)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# macro column along the east edge of the core, north to south in data-flow order
set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [[lindex [$block getRows] 0] getSpacing]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set all_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend all_macros $inst
    }
}
set macros {}
foreach pattern $::env(MACRO_ORDER) {
    foreach inst $all_macros {
        if {[string match $pattern [$inst getName]] && $inst ni $macros} {
            lappend macros $inst
        }
    }
}
if {[llength $macros] != [llength $all_macros]} {
    error "MACRO_ORDER places [llength $macros] of [llength $all_macros] macros"
}

# each macro takes a whole number of rows, so the rows beside the column end flush
set macro_width [[[lindex $macros 0] getMaster] getWidth]
set macro_height [[[lindex $macros 0] getMaster] getHeight]
set slot_height [expr {int(ceil(double($macro_height) / $row_height)) * $row_height}]
set column_height [expr {[llength $macros] * $slot_height}]
set rows_in_core [expr {([$core yMax] - [$core yMin]) / $row_height}]
set column_y [expr {[$core yMin] + (($rows_in_core - $column_height / $row_height) / 2) * $row_height}]
set column_x [expr {[$core xMax] - int(ceil(double($macro_width) / $site_width)) * $site_width}]
set y [expr {$column_y + $column_height - $slot_height}]
foreach inst $macros {
    # place_macro puts the pins on the M4 tracks, which the router needs to reach them
    place_macro -macro_name [$inst getName] -location [list [ord::dbu_to_microns $column_x] [ord::dbu_to_microns $y]] -orientation R0
    $inst setPlacementStatus FIRM
    puts "macro [$inst getName] at [ord::dbu_to_microns [lindex [$inst getLocation] 0]] [ord::dbu_to_microns [lindex [$inst getLocation] 1]]"
    set y [expr {$y - $slot_height}]
}

# keep-out around the column; it is soft, so the placer leaves it free and the hold buffers of the
# macro inputs can still be legalized into it
set halo [ord::microns_to_dbu [lindex $::env(MACRO_PLACE_HALO) 0]]
set column_top [expr {$column_y + $column_height}]
set keep_out [odb::dbBlockage_create $block [expr {$column_x - $halo}] [expr {$column_y - $halo}] [$core xMax] [expr {$column_top + $halo}]]
$keep_out setSoft

# taps and end caps; rows stop a few sites short of the macros so that no rail touches them
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# pins: bus groups by edge, clock and reset at the middle of the north edge
foreach {edge from to groups} $::env(PIN_GROUPS) {
    set names {}
    foreach pattern $groups {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    set_io_pin_constraint -pin_names [lsort -dictionary $names] -region $edge:$from-$to
}
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -min_distance $::env(PIN_MIN_DISTANCE)

report_design_area
save_stage 1_floorplan
