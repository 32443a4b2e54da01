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

# slices, ordered by the bank port that each one serves
set block [ord::get_db_block]
set slices {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set bank ""
    foreach bterm [[[$inst findITerm bank_credit] getNet] getBTerms] {
        regexp {^bank(\d+)_credit$} [$bterm getName] -> bank
    }
    if {$bank eq ""} {
        error "[$inst getName] reaches no bank port"
    }
    lappend slices [list $bank $inst]
}
set slices [lsort -integer -index 0 $slices]

# one row along the south edge in bank order, west to east, pins north and south as in the slice
lassign $::env(BLOCK_ROW_ORIGIN) row_x row_y
set x [ord::microns_to_dbu $row_x]
set y [ord::microns_to_dbu $row_y]
set channel [ord::microns_to_dbu $::env(BLOCK_CHANNEL)]
foreach entry $slices {
    lassign $entry bank inst
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    puts "bank $bank: [$inst getName] at [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
    set x [expr {$x + [[$inst getMaster] getWidth] + $channel}]
}

# taps and end caps in the band, the channels and the edge strips
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# pins of the named groups
set placed_ports {}
foreach {edge from to groups} $::env(PIN_GROUPS) {
    set names {}
    foreach pattern $groups {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    set_io_pin_constraint -pin_names [lsort -dictionary $names] -region $edge:$from-$to
    lappend placed_ports {*}$names
}

# Each slice's bank port and scan chains go on the south edge under the slice, over the same span as the
# slice's own pins of that group. A port is found on the net of the slice pin, or behind the one gate
# (the reset mask of bank_req_valid) that sits between them.
proc ports_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return {}
    }
    set found {}
    foreach bterm [$net getBTerms] {
        lappend found [$bterm getName]
    }
    if {[llength $found] == 0 && [$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
            if {$load eq $iterm || ![$load isInputSignal]} {
                continue
            }
            foreach output [[$load getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    foreach bterm [[$output getNet] getBTerms] {
                        lappend found [$bterm getName]
                    }
                }
            }
        }
    }
    return $found
}
foreach entry $slices {
    lassign $entry bank inst
    set origin [lindex [$inst getLocation] 0]
    foreach patterns $::env(BLOCK_PIN_GROUPS) {
        set names {}
        set low ""
        set high ""
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            set match 0
            foreach pattern $patterns {
                if {[string match $pattern $pin]} {
                    set match 1
                }
            }
            if {!$match} {
                continue
            }
            foreach port [ports_of $iterm] {
                if {$port ni $placed_ports} {
                    lappend names $port
                }
            }
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach box [$mpin getGeometry] {
                    set low [expr {$low eq "" ? [$box xMin] : min($low, [$box xMin])}]
                    set high [expr {$high eq "" ? [$box xMax] : max($high, [$box xMax])}]
                }
            }
        }
        if {[llength $names] == 0} {
            error "no ports of [$inst getName] match $patterns"
        }
        set from [ord::dbu_to_microns [expr {$origin + $low}]]
        set to [ord::dbu_to_microns [expr {$origin + $high}]]
        set_io_pin_constraint -pin_names [lsort -dictionary $names] -region bottom:$from-$to
        lappend placed_ports {*}$names
        puts "bank $bank: [llength $names] ports of $patterns at $from-$to"
    }
}

# scan ports that meet no slice carry the top's own chains
set own_scan {}
foreach port [get_ports {scan_in* scan_out*}] {
    set name [get_full_name $port]
    if {$name ni $placed_ports} {
        lappend own_scan $name
    }
}
lassign $::env(OWN_SCAN_PINS) edge from to
set_io_pin_constraint -pin_names [lsort -dictionary $own_scan] -region $edge:$from-$to
puts "own scan ports: [lsort -dictionary $own_scan]"

# two tracks between pins, or each cluster port bunches into 20 um of the north edge
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -min_distance 2 -min_distance_in_tracks

# The slices' scan_en pins get a branch of their own along the south strip, apart from the tree over the
# band's flops, since the budgets leave scan_en about 250 ps from the port to a slice pin.
set slice_pins {}
foreach entry $slices {
    lappend slice_pins [get_pins [[lindex $entry 1] getName]/scan_en]
}
set branch [insert_buffer -buffer_cell $::env(SCAN_ENABLE_BUFFER) -load_pins $slice_pins -buffer_name scan_en_slices \
    -net_name scan_en_slices]
set_dont_touch $branch

# on the row nearest the port, in the strip under the slices
set port_x [[[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox] xCenter]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $port_x && [$box xMax] > $port_x && [$box yMin] < $y} {
        set site [$row getSpacing]
        set x [expr {[$box xMin] + ($port_x - [$box xMin]) / $site * $site}]
        set inst [$block findInst [get_full_name $branch]]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus PLACED
        break
    }
}

report_design_area
save_stage 1_floorplan
