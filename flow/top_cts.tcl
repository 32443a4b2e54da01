source flow/corners.tcl
load_stage 6_detail_place

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

# clock pins of the slices, west to east, and the band's sinks on the clock port
set leaves {}
set band_sinks {}
set clock_net [[$block findBTerm core_clk] getNet]
foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} {
        continue
    }
    lassign [$iterm getAvgXY] found x y
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend leaves [list [microns $x] $iterm]
    } else {
        lappend band_sinks [list [microns $x] $iterm]
    }
}
set leaves [lsort -real -index 0 $leaves]
set leaf_count [llength $leaves]
if {$leaf_count != 8} {
    error "the H-tree wants 8 slice clock pins, found $leaf_count"
}

# each band sink hangs on the leaf nearest to it along the band
set leaf_sinks [lrepeat $leaf_count {}]
foreach sink $band_sinks {
    lassign $sink x iterm
    set nearest 0
    for {set leaf 1} {$leaf < $leaf_count} {incr leaf} {
        if {abs($x - [lindex $leaves $leaf 0]) < abs($x - [lindex $leaves $nearest 0])} {
            set nearest $leaf
        }
    }
    lset leaf_sinks $nearest [concat [lindex $leaf_sinks $nearest] [list $iterm]]
}

proc iterm_pin {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc add_buffer {cell name x y args} {
    return [insert_buffer -buffer_cell $cell -location [list $x $y] -buffer_name $name -net_name ${name}_out {*}$args]
}

proc output_net {inst} {
    return [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
}

# The horizontal runs of the H-tree lie in the middle of the band, between the slices' north edge and the
# core's.
set slice_top 0
foreach leaf $leaves {
    set box [[[lindex $leaf 1] getInst] getBBox]
    set slice_top [expr {max($slice_top, [microns [$box yMax]])}]
}
set core_top [microns [[$block getCoreArea] yMax]]
set trunk_y [expr {($slice_top + $core_top) / 2}]
set trunk_cell $::env(H_TREE_BUFFER)

# entry buffer at the clock pin, since the port's modelled BUFx2 cannot drive the run down to the trunk
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [microns [$pin_box xCenter]]
set entry [add_buffer $::env(CTS_ROOT_BUFFER) clock_entry $pin_x [expr {$core_top - 2.0}] -net core_clk]

# Each node of the H-tree is a buffer midway between its two halves; an arm longer than H_TREE_ARM gets a
# repeater at its middle, on both sides alike, so the tree stays balanced.
set root_x [expr {([lindex $leaves 0 0] + [lindex $leaves end 0]) / 2}]
add_buffer $trunk_cell htree_root $root_x $trunk_y -net [output_net $entry]

proc leaf_pins {first last} {
    set pins {}
    for {set leaf $first} {$leaf <= $last} {incr leaf} {
        lappend pins [iterm_pin [lindex $::leaves $leaf 1]]
        foreach iterm [lindex $::leaf_sinks $leaf] {
            lappend pins [iterm_pin $iterm]
        }
    }
    return $pins
}

proc branch {parent_x first last name} {
    set x [expr {([lindex $::leaves $first 0] + [lindex $::leaves $last 0]) / 2}]
    set arm [expr {abs($x - $parent_x)}]
    set pins [leaf_pins $first $last]
    if {$arm > $::env(H_TREE_ARM)} {
        add_buffer $::trunk_cell ${name}_repeater [expr {($x + $parent_x) / 2}] $::trunk_y -load_pins $pins
    }
    add_buffer $::trunk_cell $name $x $::trunk_y -load_pins $pins
    if {$first == $last} {
        return
    }
    set middle [expr {($first + $last) / 2}]
    branch $x $first $middle ${name}_0
    branch $x [expr {$middle + 1}] $last ${name}_1
}
set middle [expr {$leaf_count / 2 - 1}]
branch $root_x 0 $middle htree_0
branch $root_x [expr {$middle + 1}] [expr {$leaf_count - 1}] htree_1

# The band's sinks of each leaf sit behind a delay chain, so that the band's registers see the latency of
# the slices' registers: the slice pin is reached earlier by the slice's insertion delay less the band's.
set chain_cell $::env(CLOCK_DELAY_BUFFER)
set chains {}
for {set leaf 0} {$leaf < $leaf_count} {incr leaf} {
    set sinks [lindex $leaf_sinks $leaf]
    if {[llength $sinks] == 0} {
        lappend chains {}
        continue
    }
    set x [lindex $leaves $leaf 0]
    set pins {}
    foreach iterm $sinks {
        lappend pins [iterm_pin $iterm]
    }
    set chain [list [add_buffer $chain_cell band_delay_${leaf}_0 $x $trunk_y -load_pins $pins]]
    for {set stage 1} {$stage < $::env(CLOCK_DELAY_STAGES)} {incr stage} {
        lappend chain [add_buffer $chain_cell band_delay_${leaf}_$stage $x $trunk_y -net [output_net [lindex $chain end]]]
    }
    lappend chains $chain
}
detailed_placement

# clock gates and their nets below each chain
proc gated_nets {net} {
    set found {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[string match ICG* [get_property $cell ref_name]]} {
            set gated [output_net $cell]
            lappend found [get_full_name $gated] {*}[gated_nets $gated]
        }
    }
    return $found
}
set tree_nets {}
foreach chain $chains {
    if {[llength $chain]} {
        set tap [output_net [lindex $chain end]]
        lappend tree_nets [get_full_name $tap] {*}[gated_nets $tap]
    }
}
puts "clock trees on [llength $tree_nets] nets below the H-tree"

clock_tree_synthesis -clk_nets $tree_nets -root_buf $::env(CTS_ROOT_BUFFER) -tree_buf $::env(CTS_TREE_BUFFER) \
    -buf_list $::env(CTS_BUFFERS) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) \
    -max_skew $::env(CTS_MAX_SKEW) -apply_ndr $::env(CTS_NDR)

# The slice's insertion delay at the slow corner comes from its timing view, as the mean of the shortest
# and longest clock paths at the slew that its pin sees.
proc clock_tree_path {text kind slew} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)} $kind]
    if {![regexp $pattern $text -> template values]} {
        error "no ${kind}_clock_tree_path in the slice's view"
    }
    set values [split $values ,]
    if {$template eq "scalar"} {
        return [lindex $values 0]
    }
    set pattern [format {lu_table_template\(%s\) \{\s*variable_1 : input_net_transition;\s*index_1\("([^"]+)"\)} $template]
    if {![regexp $pattern $text -> index]} {
        error "no index for $template in the slice's view"
    }
    set index [split $index ,]
    for {set i 1} {$i < [llength $index] - 1 && $slew > [lindex $index $i]} {incr i} {}
    set low [lindex $index [expr {$i - 1}]]
    set high [lindex $index $i]
    set share [expr {min(1.0, max(0.0, double($slew - $low) / ($high - $low)))}]
    return [expr {[lindex $values [expr {$i - 1}]] + $share * ([lindex $values $i] - [lindex $values [expr {$i - 1}]])}]
}
set view [open [lindex $::env(MACRO_LIB_FILES) 0]]
set view_text [read $view]
close $view

proc slice_latency {iterm} {
    set pin [iterm_pin $iterm]
    set slew [get_property $pin slew_max]
    set shortest [clock_tree_path $::view_text min $slew]
    set longest [clock_tree_path $::view_text max $slew]
    return [expr {[get_property $pin arrival_max_rise] + ($shortest + $longest) / 2}]
}

# Register groups below a net: each net of the tree that reaches register clock pins, with those pins.
proc register_groups {net} {
    set groups {}
    set pins {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[regexp {^(BUF|INV|ICG|HB)} [get_property $cell ref_name]]} {
            lappend groups {*}[register_groups [output_net $cell]]
        } elseif {[get_property $pin is_register_clock]} {
            lappend pins $pin
        }
    }
    if {[llength $pins]} {
        lappend groups [list $net $pins]
    }
    return $groups
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# The band aims CLOCK_ESTIMATE_OFFSET later than the slices, since the placement estimate puts the band's
# trees later than extraction does.
proc slices_mean {} {
    set sum 0.0
    foreach leaf $::leaves {
        set sum [expr {$sum + [slice_latency [lindex $leaf 1]]}]
    }
    return [expr {$sum / [llength $::leaves]}]
}
proc band_target {} {
    return [expr {[slices_mean] + $::env(CLOCK_ESTIMATE_OFFSET)}]
}

# Each chain is lengthened or shortened until the latest register group behind it comes within half a
# stage of the slices' mean register latency at the slow corner.
set stage 0.0
for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set target [band_target]
    set changed 0
    for {set leaf 0} {$leaf < $leaf_count} {incr leaf} {
        set chain [lindex $chains $leaf]
        if {![llength $chain]} {
            continue
        }
        set first [get_pins -of_objects [lindex $chain 0] -filter "direction == input"]
        set last [get_pins -of_objects [lindex $chain end] -filter "direction == output"]
        set stage [expr {([get_property $last arrival_max_rise] - [get_property $first arrival_max_rise]) / [llength $chain]}]
        set latest 0.0
        foreach group [register_groups [output_net [lindex $chain end]]] {
            set latest [expr {max($latest, [mean_arrival [lindex $group 1]])}]
        }
        set stages [expr {round(($target - $latest) / $stage)}]
        puts [format "round %d leaf %d: latest group %.1f ps, target %.1f ps, %d stages of %.1f ps, change %+d" \
            $round $leaf $latest $target [llength $chain] $stage $stages]
        while {$stages > 0} {
            set x [lindex $leaves $leaf 0]
            lappend chain [add_buffer $chain_cell band_delay_${leaf}_[llength $chain]_$round $x $trunk_y \
                -net [output_net [lindex $chain end]]]
            incr stages -1
            incr changed
        }
        while {$stages < 0 && [llength $chain] > 1} {
            remove_buffers [get_full_name [lindex $chain 0]]
            set chain [lrange $chain 1 end]
            incr stages
            incr changed
        }
        lset chains $leaf $chain
    }
    if {!$changed} {
        break
    }
    detailed_placement
}

# The trees below the chains balance gated against free registers only coarsely. Registers that come more
# than half a stage before the common latency get delay buffers, placed as high in the tree as the whole
# subtree allows, so that the clock gates move later with their registers and the derates act on little
# unshared delay. The slice pins get theirs in the same way.
proc deficit {net common} {
    set least inf
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[regexp {^(BUF|INV|ICG|HB)} [get_property $cell ref_name]]} {
            set least [expr {min($least, [deficit [output_net $cell] $common])}]
        } elseif {[get_property $pin is_register_clock]} {
            set least [expr {min($least, $common - [get_property $pin arrival_max_rise])}]
        }
    }
    return $least
}

proc pad {pins count name} {
    set inst [insert_buffer -buffer_cell $::chain_cell -load_pins $pins -buffer_name $name -net_name ${name}_out]
    for {set stage 1} {$stage < $count} {incr stage} {
        set inst [insert_buffer -buffer_cell $::chain_cell -net [get_full_name [output_net $inst]] -buffer_name $name \
            -net_name ${name}_out]
    }
    return $count
}

proc pad_tree {net common} {
    set added 0
    set registers {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[regexp {^(BUF|INV|ICG|HB)} [get_property $cell ref_name]]} {
            set below [output_net $cell]
            set least [deficit $below $common]
            if {$least == inf} {
                continue
            }
            set count [expr {max(0, int($least / $::stage + 0.25))}]
            if {$count > 0} {
                incr added [pad [list $pin] $count clock_pad]
            }
            incr added [pad_tree $below [expr {$common - $count * $::stage}]]
        } elseif {[get_property $pin is_register_clock]} {
            lappend registers $pin
        }
    }
    if {[llength $registers]} {
        set least inf
        foreach pin $registers {
            set least [expr {min($least, $common - [get_property $pin arrival_max_rise])}]
        }
        set count [expr {int($least / $::stage + 0.25)}]
        if {$count > 0} {
            incr added [pad $registers $count clock_pad]
        }
    }
    return $added
}

for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set taps {}
    foreach chain $chains {
        if {[llength $chain]} {
            lappend taps [output_net [lindex $chain end]]
        }
    }
    set common [band_target]
    foreach tap $taps {
        foreach group [register_groups $tap] {
            set common [expr {max($common, [mean_arrival [lindex $group 1]])}]
        }
    }
    set padded 0
    foreach tap $taps {
        incr padded [pad_tree $tap $common]
    }
    foreach leaf $leaves {
        set count [expr {int(($common - $::env(CLOCK_ESTIMATE_OFFSET) - [slice_latency [lindex $leaf 1]]) / $stage + 0.25)}]
        if {$count > 0} {
            incr padded [pad [list [iterm_pin [lindex $leaf 1]]] $count clock_pad]
        }
    }
    puts [format "padding round %d: common latency %.1f ps, %d buffers added" $round $common $padded]
    if {!$padded} {
        break
    }
    detailed_placement
}

# The top's own chains are stitched in order of their clock nets now that the leaves exist: a hop between
# registers of one leaf net has no clock skew, while a hop between groups sees the derates over the whole
# tree below the H-tree and needs hold buffers.
proc scan_next {net depth} {
    if {$net eq "NULL" || $depth > 8} {
        return {}
    }
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            return [list port $bterm]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            return [list flop $inst]
        }
        if {[string match BUF* $master]} {
            set found [scan_next [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
            if {[llength $found]} {
                return $found
            }
        }
    }
    return {}
}

set detached {}
set hops 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName]] || [$bterm getNet] eq "NULL"} {
        continue
    }
    set head [$bterm getNet]
    set flops {}
    set net $head
    set tail {}
    while {1} {
        set next [scan_next $net 0]
        if {![llength $next]} {
            set flops {}
            break
        }
        lassign $next kind object
        if {$kind eq "port"} {
            set tail $object
            break
        }
        if {![llength $flops]} {
            set head [[$object findITerm SI] getNet]
        }
        lappend flops $object
        set net [[$object findITerm QN] getNet]
    }
    if {![llength $flops]} {
        continue
    }

    # Groups by clock net keep the course of the chain as stitched, which ends at the scan output: each
    # group takes the place of its members' mean position in the old order.
    set groups {}
    set position 0
    foreach flop $flops {
        dict lappend groups [[[$flop findITerm CLK] getNet] getName] [list $flop $position]
        incr position
    }
    set places {}
    dict for {clock members} $groups {
        set sum 0
        foreach member $members {
            incr sum [lindex $member 1]
        }
        lappend places [list $clock [expr {double($sum) / [llength $members]}]]
    }
    set order {}
    foreach place [lsort -real -index 1 $places] {
        foreach member [dict get $groups [lindex $place 0]] {
            lappend order [lindex $member 0]
        }
    }

    set net $head
    foreach flop $order {
        set si [$flop findITerm SI]
        lappend detached [$si getNet]
        $si disconnect
        $si connect $net
        set net [[$flop findITerm QN] getNet]
    }
    lappend detached [$tail getNet]
    $tail disconnect
    $tail connect $net
    incr hops [expr {[dict size $groups] - 1}]
    puts "scan chain of [$bterm getName]: [llength $order] flops in [dict size $groups] clock groups"
}

# buffers left driving nothing by the new order
set removed 0
while {[llength $detached]} {
    set next {}
    foreach net [lsort -unique $detached] {
        if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} {
            continue
        }
        set driver [lindex [$net getITerms] 0]
        set inst [$driver getInst]
        if {![$driver isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
            continue
        }
        lappend next [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
    }
    set detached $next
}
puts "scan restitch: $hops hops between clock groups, $removed buffers removed"

# latency by group at the slow corner
estimate_parasitics -placement
set spread {}
foreach chain $chains {
    if {[llength $chain]} {
        foreach group [register_groups [output_net [lindex $chain end]]] {
            lappend spread [mean_arrival [lindex $group 1]]
        }
    }
}
puts [format "register groups %d: mean latency %.1f .. %.1f ps, slices %.1f ps" [llength $spread] \
    [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread] [slices_mean]]

# the port budgets count from the registers' mean clock arrival, which only exists now
read_constraints
keep_trunks_on $::env(CLOCK_TRUNK_LAYERS)

# Repairs leave the tree as built, nets included: repair_design would otherwise buffer the long trunk
# nets unevenly and break the balance of the H-tree.
foreach name [dict keys [clock_nets]] {
    set net [$block findNet $name]
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            [$iterm getInst] setDoNotTouch 1
        }
    }
}

detailed_placement
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1

# setup at the slow corner; hold waits for the global routes
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
set kinds {}
foreach path [find_timing_paths -path_delay min -group_path_count 20000 -endpoint_path_count 1 -slack_max 0] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} {
        dict incr kinds port
    } elseif {[string match cas_slice* [get_property [get_cells -of_objects $pin] ref_name]]} {
        dict incr kinds slice
    } else {
        dict incr kinds [get_property $pin name]
    }
}
puts "hold endpoints by pin: $kinds"
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators
report_design_area

save_stage 7_cts
