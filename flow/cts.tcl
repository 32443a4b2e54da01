source flow/corners.tcl
load_stage 6_detail_place

set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# The macros' clock pins leave the tree while it is built, or the tree builder gives them a tree of their
# own that runs far ahead of the registers; they go back on their clock gates afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isClocked] || [[$iterm getMTerm] getName] in {rclk wclk}} {
            set net [$iterm getNet]
            lappend macro_clocks [list $iterm $net]
            $iterm disconnect
            # an ICGx1 gives a 380 ps edge into the 25 fF macro clock pin
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal]} {
                    replace_cell [[$driver getInst] getName] $::env(MACRO_CLOCK_GATE)
                }
            }
        }
    }
}

# A gate whose registers fill more than one cluster drives the first buffers of its own tree over trunk
# wire, which an ICGx1 cannot do within the clock slew limit. Placement repair has sized some gates already,
# so every gate is judged.
set diameter [ord::microns_to_dbu $::env(CTS_CLUSTER_DIAMETER)]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$gated getITerms] {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $xs] > $::env(CTS_CLUSTER_SIZE) + 1 || $span > $diameter} {
        replace_cell [$inst getName] $::env(BRANCH_CLOCK_GATE)
    }
}

# tree
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -tree_buf $::env(CTS_TREE_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUFFER_DISTANCE) -max_skew $::env(CTS_MAX_SKEW) -apply_ndr $::env(CTS_NDR)

foreach pair $macro_clocks {
    lassign $pair iterm net
    $iterm connect $net
}

# A buffer at the clock pin: the port's modelled BUFx2 driver cannot hold the 60 ps clock slew limit over
# the 20 um or more that the tree builder leaves between the pin and its root.
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set entry_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set entry_y [ord::dbu_to_microns [expr {[[$block getCoreArea] yMax] - 2000}]]
insert_buffer -buffer_cell $::env(CTS_ROOT_BUFFER) -net core_clk -location [list $entry_x $entry_y] \
    -buffer_name clock_entry -net_name core_clk_entry

# the port budgets count from the registers' mean clock arrival, which only exists now
read_constraints
keep_trunks_on $::env(CLOCK_TRUNK_LAYERS)

# repairs leave the tree as built
foreach name [dict keys [clock_nets]] {
    foreach iterm [[$block findNet $name] getITerms] {
        if {[$iterm isOutputSignal]} {
            [$iterm getInst] setDoNotTouch 1
        }
    }
}

detailed_placement
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1

# setup at the slow corner, then hold at both corners with a margin for flat timing at the top
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators
report_design_area

save_stage 7_cts
