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

# limits of the specification
set limits [open $::env(LIMITS_FILE)]
set top_layer ""
foreach line [split [read $limits] \n] {
    regexp {^top_layer\s*=\s*"(\w+)"} $line -> top_layer
}
close $limits
if {$top_layer eq ""} {
    fail "no routing top_layer in $::env(LIMITS_FILE)"
}

# routing layers of the settings and of the pins
set tech [ord::get_db_tech]
set highest [[$tech findLayer $top_layer] getRoutingLevel]
if {[[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel] > $highest} {
    fail "MAX_ROUTING_LAYER $::env(MAX_ROUTING_LAYER) is above $top_layer"
}
if {[[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel] < 1} {
    fail "MIN_ROUTING_LAYER $::env(MIN_ROUTING_LAYER) is no routing layer"
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $highest} {
                fail "port [$bterm getName] on [$layer getName], above $top_layer"
            }
        }
    }
}

# utilization of the core by cells, taps and macros
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $cell_area / $core_area}]
lassign $::env(CHECK_UTILIZATION) least most
puts [format "utilization %.1f%% (%s to %s)" $utilization $least $most]
if {$utilization < $least || $utilization > $most} {
    fail [format "utilization %.1f%% outside %s to %s" $utilization $least $most]
}

# macros: orientation, column on the east edge, keep-out on the pin side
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
set chained 0
for {set chain 0} {$chain < $::env(SCAN_CHAIN_COUNT)} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set ends 0
    while {$net ne "NULL" && $length <= $scan_flops} {
        set next "NULL"
        foreach load [loads $net] {
            if {[string match *dbBTerm* $load]} {
                if {[$load getName] eq "scan_out\[$chain\]"} {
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
        fail "chain $chain does not end at scan_out\[$chain\]"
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
