source flow/open.tcl
source flow/scan_chain.tcl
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
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    stitch_chain $block $order $scan_in $scan_out $listing $chain
    puts "chain $chain: [llength $order] flops"
}
close $listing

save_stage 5_scan_stitch
