foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set failures 0
proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}
proc um {dbu} {
    ord::dbu_to_microns $dbu
}

# ports on a net, also past the buffers that placement puts on port nets
proc ports_through {net {seen {}}} {
    if {$net eq "NULL" || $net in $seen} {
        return {}
    }
    lappend seen $net
    set found {}
    foreach bterm [$net getBTerms] {
        lappend found [$bterm getName]
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set other [expr {[$iterm isInputSignal] ? "Y" : "A"}]
            lappend found {*}[ports_through [[$inst findITerm $other] getNet] $seen]
        }
    }
    return $found
}

# limits of the specification
set limits [open $::env(LIMITS_FILE)]
set top_layer ""
set supply_layer ""
foreach line [split [read $limits] \n] {
    regexp {^top_layer\s*=\s*"(\w+)"} $line -> top_layer
    regexp {^top_supply_layer\s*=\s*"(\w+)"} $line -> supply_layer
}
close $limits
if {$top_layer eq ""} {
    fail "no routing top_layer in $::env(LIMITS_FILE)"
}
if {$supply_layer eq ""} {
    set supply_layer $top_layer
}

# routing layers of the settings and of the pins
set tech [ord::get_db_tech]
set highest [[$tech findLayer $top_layer] getRoutingLevel]
set highest_supply [[$tech findLayer $supply_layer] getRoutingLevel]
if {[[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel] > $highest} {
    fail "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER) is above $top_layer"
}
if {[[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel] < 1} {
    fail "MIN_ROUTING_LAYER $::env(MIN_ROUTING_LAYER) is no routing layer"
}
foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            if {$supply && [$layer getRoutingLevel] > $highest_supply} {
                fail "supply port [$bterm getName] on [$layer getName], above $supply_layer"
            } elseif {!$supply && [$layer getRoutingLevel] > $highest} {
                fail "port [$bterm getName] on [$layer getName], above $top_layer"
            }
        }
    }
}

# hardened blocks obstruct every routing layer under the highest, so the level above crosses them only there
set block_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ni $block_masters} {
        lappend block_masters [[$inst getMaster] getName]
    }
}
if {[info exists ::env(CHECK_BLOCKS)]} {
    set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
    foreach name $block_masters {
        set master [[ord::get_db] findMaster $name]
        set closed {}
        foreach box [$master getObstructions] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {$level > 0 && [$box getDX] == [$master getWidth] && [$box getDY] == [$master getHeight]} {
                lappend closed $level
            }
        }
        for {set level 1} {$level < $top_level} {incr level} {
            if {$level ni $closed} {
                fail "$name leaves routing layer [[$tech findRoutingLayer $level] getName] open to the level above"
            }
        }
        foreach level $closed {
            if {$level >= $top_level} {
                fail "$name closes [[$tech findRoutingLayer $level] getName], the only layer over it"
            }
        }
    }
    puts "blocks [join $block_masters] closed below $::env(MAX_ROUTING_LAYER)"
}

# utilization of the core by cells, taps and macros; at a level with hardened blocks, of the core
# beside the blocks by its own cells and taps
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
set block_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set cell_area [expr {$cell_area + $area}]
    if {[$master isBlock] && [info exists ::env(CHECK_BLOCKS)]} {
        set block_area [expr {$block_area + $area}]
    }
}
set utilization [expr {100.0 * ($cell_area - $block_area) / ($core_area - $block_area)}]
lassign $::env(CHECK_UTILIZATION) least most
puts [format "utilization %.1f%% (%s to %s)" $utilization $least $most]
if {$utilization < $least || $utilization > $most} {
    fail [format "utilization %.1f%% outside %s to %s" $utilization $least $most]
}

# macros: orientation, column on the east edge, keep-out on the pin side
if {[info exists ::env(CHECK_HALO)]} {
    set halo [ord::microns_to_dbu $::env(CHECK_HALO)]
    if {[lindex $::env(MACRO_PLACE_HALO) 0] < $::env(CHECK_HALO)} {
        fail "MACRO_PLACE_HALO $::env(MACRO_PLACE_HALO) is under $::env(CHECK_HALO) um"
    }
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    if {[llength $macros] != $::env(CHECK_MACROS)} {
        fail "[llength $macros] macros, expected $::env(CHECK_MACROS)"
    }
    foreach macro $macros {
        set name [$macro getName]
        set box [$macro getBBox]
        if {[$macro getOrient] ne "R0"} {
            fail "$name is [$macro getOrient], not R0 with its pins to the west"
        }
        if {[$core xMax] - [$box xMax] > [[lindex [$block getRows] 0] getSpacing]} {
            fail "$name is [um [expr {[$core xMax] - [$box xMax]}]] um off the east core edge"
        }
        set covered 0
        foreach blockage [$block getBlockages] {
            set area [$blockage getBBox]
            if {[$area xMin] <= [$box xMin] - $halo && [$area xMax] >= [$box xMin] && [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]} {
                set covered 1
            }
        }
        if {!$covered} {
            fail "$name has no keep-out of [um $halo] um on its pin side"
        }
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
                continue
            }
            set cell [$inst getBBox]
            if {[$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax] && [$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]} {
                fail "[$inst getName] overlaps $name"
            }
        }
    }
}

# blocks: one row along the south edge in bank order, each bank found from the port on its credit pin,
# with narrow channels between them
proc bank_of {inst} {
    foreach name [ports_through [[$inst findITerm bank_credit] getNet]] {
        if {[regexp {^bank(\d+)_credit$} $name -> bank]} {
            return $bank
        }
    }
    return ""
}
if {[info exists ::env(CHECK_BLOCKS)]} {
    set die [$block getDieArea]
    set row {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        if {[$inst getOrient] ne "R0"} {
            fail "$name is [$inst getOrient], not R0 with its bank pins to the south"
        }
        set bank [bank_of $inst]
        if {$bank eq ""} {
            fail "$name reaches no bank port"
            continue
        }
        lappend row [list $bank $inst]
    }
    if {[llength $row] != $::env(CHECK_BLOCKS)} {
        fail "[llength $row] blocks, expected $::env(CHECK_BLOCKS)"
    }
    lassign $::env(CHECK_BLOCK_ROW) most_strip most_channel
    set previous ""
    foreach entry [lsort -integer -index 0 $row] {
        lassign $entry bank inst
        set box [$inst getBBox]
        if {[$box yMin] - [$die yMin] > [ord::microns_to_dbu $most_strip]} {
            fail "[$inst getName] stands [um [expr {[$box yMin] - [$die yMin]}]] um off the south edge"
        }
        if {$previous ne ""} {
            set gap [expr {[$box xMin] - [$previous xMax]}]
            if {$gap < 0} {
                fail "[$inst getName] (bank $bank) is not east of the slice of bank [expr {$bank - 1}]"
            } elseif {$gap > [ord::microns_to_dbu $most_channel]} {
                fail "channel of [um $gap] um west of [$inst getName], over $most_channel"
            }
            if {[$box yMin] != [$previous yMin]} {
                fail "[$inst getName] is out of the row"
            }
        }
        puts "bank $bank: [$inst getName] at [um [$box xMin]] [um [$box yMin]]"
        set previous $box
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        set cell [$inst getBBox]
        foreach entry $row {
            set box [[lindex $entry 1] getBBox]
            if {[$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax] && [$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]} {
                fail "[$inst getName] overlaps [[lindex $entry 1] getName]"
            }
        }
    }

    # Each block's bank port and scan chains stand on the south edge under it. Chain c of the block of
    # bank s runs from scan_in to scan_out at index s times the block's chain count plus c.
    foreach entry $row {
        lassign $entry bank inst
        set box [$inst getBBox]
        set ports {}
        foreach port [get_ports bank${bank}_*] {
            lappend ports [get_full_name $port]
        }
        set chains 0
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[string match {scan_in\[*} [$mterm getName]]} {
                incr chains
            }
        }
        foreach iterm [$inst getITerms] {
            if {![regexp {^scan_(in|out)\[(\d+)\]$} [[$iterm getMTerm] getName] -> direction chain]} {
                continue
            }
            set expected "scan_$direction\[[expr {$bank * $chains + $chain}]\]"
            set found [ports_through [$iterm getNet]]
            if {$found ne [list $expected]} {
                fail "[$inst getName]/[[$iterm getMTerm] getName] reaches {$found}, not $expected"
            }
            lappend ports {*}$found
        }
        foreach name $ports {
            set pin_box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
            if {[$pin_box yMin] != [$die yMin] || [$pin_box xMin] < [$box xMin] || [$pin_box xMax] > [$box xMax]} {
                fail "port $name is not on the south edge under [$inst getName]"
            }
        }
        puts "bank $bank: [llength $ports] ports under [$inst getName], $chains chains through it"
    }
}

# pin sides
set die [$block getDieArea]
foreach {side patterns} $::env(CHECK_PIN_SIDES) {
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set match 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set match 1
            }
        }
        if {!$match || [$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set edge [dict create top [expr {[$box yMax] == [$die yMax]}] bottom [expr {[$box yMin] == [$die yMin]}] \
                              left [expr {[$box xMin] == [$die xMin]}] right [expr {[$box xMax] == [$die xMax]}]]
        if {![dict get $edge $side]} {
            fail "port $name is not on the $side edge"
        }
    }
}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach name $::env(CHECK_PINS_NORTH_MIDDLE) {
    set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    if {[$box yMax] != [$die yMax] || abs([$box xCenter] - $middle) > [ord::microns_to_dbu 2.0]} {
        fail "port $name is not at the middle of the north edge"
    }
}

# scan chains, traced from each scan input through the flops to its scan output; buffers that
# and inverter pairs that repair put on a chain net are followed
proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[loads [$output getNet]]
                }
            }
        } else {
            lappend found $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        lappend found $bterm
    }
    return $found
}

if {$::env(SCAN_MAX_CHAIN_LENGTH) > $::env(CHECK_CHAIN_LENGTH)} {
    fail "SCAN_MAX_CHAIN_LENGTH $::env(SCAN_MAX_CHAIN_LENGTH) is over $::env(CHECK_CHAIN_LENGTH)"
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}

# the level's own chains run between the scan ports that meet no block, paired in index order
proc meets_block {net {seen {}}} {
    if {$net eq "NULL" || $net in $seen} {
        return 0
    }
    lappend seen $net
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            return 1
        }
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set other [expr {[$iterm isInputSignal] ? "Y" : "A"}]
            if {[meets_block [[$inst findITerm $other] getNet] $seen]} {
                return 1
            }
        }
    }
    return 0
}
set own_in {}
set own_out {}
foreach bterm [$block getBTerms] {
    if {[info exists ::env(CHECK_BLOCKS)] && [meets_block [$bterm getNet]]} {
        continue
    }
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
        lappend own_in $index
    } elseif {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
        lappend own_out $index
    }
}
set own_in [lsort -integer $own_in]
set own_out [lsort -integer $own_out]
if {[llength $own_in] != $::env(SCAN_CHAIN_COUNT) || [llength $own_out] != $::env(SCAN_CHAIN_COUNT)} {
    fail "[llength $own_in] scan inputs and [llength $own_out] scan outputs for $::env(SCAN_CHAIN_COUNT) chains"
}
if {[info exists ::env(CHECK_OWN_SCAN_SIDE)]} {
    set die [$block getDieArea]
    foreach {direction indexes} [list in $own_in out $own_out] {
        foreach index $indexes {
            set box [[lindex [[$block findBTerm "scan_$direction\[$index\]"] getBPins] 0] getBBox]
            set edge [dict create top [expr {[$box yMax] == [$die yMax]}] bottom [expr {[$box yMin] == [$die yMin]}] \
                                  left [expr {[$box xMin] == [$die xMin]}] right [expr {[$box xMax] == [$die xMax]}]]
            if {![dict get $edge $::env(CHECK_OWN_SCAN_SIDE)]} {
                fail "port scan_$direction\[$index\] is not on the $::env(CHECK_OWN_SCAN_SIDE) edge"
            }
        }
    }
}

set chained 0
foreach chain $own_in out $own_out {
    if {$chain eq "" || $out eq ""} {
        continue
    }
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set ends 0
    while {$net ne "NULL" && $length <= $scan_flops} {
        set next "NULL"
        foreach load [loads $net] {
            if {[string match *dbBTerm* $load]} {
                if {[$load getName] eq "scan_out\[$out\]"} {
                    set ends 1
                }
            } elseif {[[$load getMTerm] getName] eq "SI"} {
                set next [[[$load getInst] findITerm QN] getNet]
            }
        }
        if {$next eq "NULL"} {
            break
        }
        incr length
        set net $next
    }
    incr chained $length
    puts "chain $chain: $length flops"
    if {!$ends} {
        fail "chain $chain does not end at scan_out\[$out\]"
    }
    if {$length > $::env(CHECK_CHAIN_LENGTH)} {
        fail "chain $chain holds $length flops, over $::env(CHECK_CHAIN_LENGTH)"
    }
}
if {$chained != $scan_flops} {
    fail "$chained of $scan_flops scan flops are in chains"
}

if {$failures > 0} {
    puts "floorplan check: $failures failures"
    exit 1
}
puts "floorplan check: pass"
