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

# The slices' chains run from scan_in to scan_out through the slice pins, past the buffers that placement
# put on the port nets. The scan ports that meet no slice are the top's own, paired in index order.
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
    if {[meets_block [$bterm getNet]]} {
        continue
    }
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
        lappend own_in [list $index $bterm]
    } elseif {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
        lappend own_out [list $index $bterm]
    }
}
set own_in [lsort -integer -index 0 $own_in]
set own_out [lsort -integer -index 0 $own_out]
set chains $::env(SCAN_CHAIN_COUNT)
if {[llength $own_in] != $chains || [llength $own_out] != $chains} {
    error "[llength $own_in] scan inputs and [llength $own_out] scan outputs meet no slice, expected $chains"
}
set length [expr {([llength $flops] + $chains - 1) / $chains}]
puts "scan stitch: [llength $flops] flops, $chains chains of at most $length"
if {$length > $::env(SCAN_MAX_CHAIN_LENGTH)} {
    error "$chains chains would hold $length flops, over $::env(SCAN_MAX_CHAIN_LENGTH)"
}

# each chain takes a stripe of the band, west along its north half and back east along its south half,
# so both ends lie near the scan ports on the east edge
set by_y [lsort -integer -decreasing -index 2 $flops]
set listing [open $level_dir/reports/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * [llength $flops] / $chains}]
    set last [expr {($chain + 1) * [llength $flops] / $chains - 1}]
    set stripe [lrange $by_y $first $last]
    set half [expr {[llength $stripe] / 2}]
    set order [concat [lsort -integer -decreasing -index 1 [lrange $stripe 0 $half-1]] \
                      [lsort -integer -index 1 [lrange $stripe $half end]]]

    lassign [lindex $own_in $chain] index scan_in
    lassign [lindex $own_out $chain] out_index scan_out
    stitch_chain $block $order $scan_in $scan_out $listing $index
    puts "chain $index to $out_index: [llength $order] flops"
}
close $listing

save_stage 5_scan_stitch
