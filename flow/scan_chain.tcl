# One scan chain through the flops of order, from port scan_in to port scan_out. The rtl ties scan_out
# low; the tie goes and the last flop drives the port.
proc stitch_chain {block order scan_in scan_out listing label} {
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$scan_in getName]]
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
        puts $listing "$label [$flop getName]"
    }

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
}
