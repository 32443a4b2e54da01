foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
lassign [split $::env(CLOCK_TRUNK_LAYERS) -] lowest highest
set lowest_level [[$tech findLayer $lowest] getRoutingLevel]
set highest_level [[$tech findLayer $highest] getRoutingLevel]
set clock_port [expr {[info exists ::env(CLOCK_PORT)] ? $::env(CLOCK_PORT) : "core_clk"}]

# A wire below the trunk layers may only reach a pin: a run longer than this is routing.
set pin_reach [ord::microns_to_dbu 1.0]

# clock nets from the port through buffers, inverters and clock gates; a trunk carries no register or
# macro clock pin
proc tree_cell {master} {
    return [regexp {^(BUF|INV|ICG|CKINV|HB)} [$master getName]]
}
set kinds {}
set front [list [[$block findBTerm $clock_port] getNet]]
while {[llength $front]} {
    set next {}
    foreach net $front {
        if {$net eq "NULL" || [dict exists $kinds [$net getName]]} {
            continue
        }
        set leaf 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            if {[tree_cell [$inst getMaster]]} {
                foreach out [$inst getITerms] {
                    if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
                        lappend next [$out getNet]
                    }
                }
            } else {
                set leaf 1
            }
        }
        dict set kinds [$net getName] [expr {$leaf ? "leaf" : "trunk"}]
    }
    set front $next
}

# wire length and longest single run by layer
proc wire_runs {net} {
    set wire [$net getWire]
    set lengths {}
    set longest {}
    if {$wire eq "NULL"} {
        return [list $lengths $longest]
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set points {}
    set layer ""
    set last ""
    while {1} {
        set op [$decoder next]
        if {$op == $::odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$op == $::odb::dbWireDecoder_PATH} {
            set layer [$decoder getLayer]
            set last ""
        } elseif {$op in [list $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            set layer [$decoder getLayer]
            set last [dict get $points [$decoder getJunctionValue]]
        } elseif {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$last ne ""} {
                set run [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
                dict incr lengths [$layer getName] $run
                if {![dict exists $longest [$layer getName]] || $run > [dict get $longest [$layer getName]]} {
                    dict set longest [$layer getName] $run
                }
            }
            dict set points [$decoder getJunctionId] $point
            set last $point
        } elseif {$op in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
            set layer [$decoder getLayer]
            dict set points [$decoder getJunctionId] $last
        }
    }
    return [list $lengths $longest]
}

set trunks 0
set failed 0
set unrouted 0
foreach name [lsort -dictionary [dict keys $kinds]] {
    if {[dict get $kinds $name] ne "trunk"} {
        continue
    }
    incr trunks
    set net [$block findNet $name]
    lassign [wire_runs $net] lengths longest
    if {![dict size $lengths]} {
        puts "FAIL $name has no routed wire"
        incr unrouted
        continue
    }
    set outside {}
    set listing {}
    foreach layer [lsort [dict keys $lengths]] {
        set level [[$tech findLayer $layer] getRoutingLevel]
        set microns [format %.1f [ord::dbu_to_microns [dict get $lengths $layer]]]
        lappend listing "$layer $microns"
        if {$level > $highest_level || ($level < $lowest_level && [dict get $longest $layer] > $pin_reach)} {
            lappend outside $layer
        }
    }
    if {[llength $outside]} {
        puts "FAIL $name leaves $lowest-$highest on [join $outside {, }]: [join $listing {, }] um"
        incr failed
    } else {
        puts "trunk $name: [join $listing {, }] um"
    }
}

set leaves [expr {[dict size $kinds] - $trunks}]
puts "clock layers: $trunks trunk nets, $leaves leaf nets, $failed off $lowest-$highest, $unrouted unrouted"
if {$trunks == 0 || $failed || $unrouted} {
    exit 1
}
