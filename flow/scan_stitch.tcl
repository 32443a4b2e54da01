source flow/open.tcl
load_stage 4_global_place

set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list $inst [$box xMin] [$box yMin]]
    }
}

# chain count from the ports, length from the flop count
set chains $::env(SCAN_CHAIN_COUNT)
set length [expr {([llength $flops] + $chains - 1) / $chains}]
puts "scan stitch: [llength $flops] flops, $chains chains of at most $length"
if {$length > $::env(SCAN_MAX_CHAIN_LENGTH)} {
    error "$chains chains would hold $length flops, over $::env(SCAN_MAX_CHAIN_LENGTH)"
}

# each chain takes a column of flops, up its west half and down its east half,
# so both ends lie near the scan ports on the south edge
set by_x [lsort -integer -index 1 $flops]
set listing [open $level_dir/reports/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * [llength $flops] / $chains}]
    set last [expr {($chain + 1) * [llength $flops] / $chains - 1}]
    set column [lrange $by_x $first $last]
    set half [expr {[llength $column] / 2}]
    set order [concat [lsort -integer -index 2 [lrange $column 0 $half-1]] \
                      [lsort -integer -decreasing -index 2 [lrange $column $half end]]]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    foreach entry $order {
        set flop [lindex $entry 0]
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$flop getName]_scan_out"]
            [$flop findITerm QN] connect $net
        }
        puts $listing "$chain [$flop getName]"
    }

    # the rtl ties scan_out low; the tie goes and the last flop drives the port
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
        foreach iterm [$tie_net getITerms] {
            set inst [$iterm getInst]
            if {[string match TIE* [[$inst getMaster] getName]] && [llength [$tie_net getITerms]] == 1} {
                odb::dbInst_destroy $inst
            }
        }
        if {[llength [$tie_net getITerms]] == 0} {
            odb::dbNet_destroy $tie_net
        }
    }
    puts "chain $chain: [llength $order] flops"
}
close $listing

save_stage 5_scan_stitch
