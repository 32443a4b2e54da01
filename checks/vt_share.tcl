set top ""
set limit ""
set netlists {}
for {set i 0} {$i < $argc} {incr i} {
    switch -- [lindex $argv $i] {
        -top { set top [lindex $argv [incr i]] }
        -limit { set limit [lindex $argv [incr i]] }
        default { lappend netlists [lindex $argv $i] }
    }
}
if {$top eq "" || $limit eq "" || ![llength $netlists]} {
    puts "TARGET slvt_share_pct - $limit FAIL (usage: vt_share.tcl -top NAME -limit PCT NETLIST...)"
    exit 1
}

# cells by threshold flavour and block instances, for each module
set modules [dict create]
foreach name $netlists {
    if {[catch {open $name} channel]} {
        puts "TARGET slvt_share_pct - $limit FAIL (cannot read $name)"
        exit 1
    }
    set module ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*module\s+([^\s(;]+)} $line -> module]} {
            dict set modules $module {R 0 L 0 SL 0 blocks {}}
        } elseif {$module eq ""} {
            continue
        } elseif {[regexp {^\s*(\w+)_ASAP7_75t_(R|L|SL)\s} $line -> cell vt]} {
            # physical cells carry no logic
            if {![regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
                dict with modules $module {
                    incr $vt
                }
            }
        } elseif {[regexp {^\s*(\w+)\s+\\?\S+\s*\(} $line -> cell] && $cell ni {module assign}} {
            dict with modules $module {
                lappend blocks $cell
            }
        }
    }
    close $channel
}
if {![dict exists $modules $top]} {
    puts "TARGET slvt_share_pct - $limit FAIL (no module $top)"
    exit 1
}

proc count {module} {
    global modules
    set totals [dict create R [dict get $modules $module R] L [dict get $modules $module L] SL [dict get $modules $module SL]]
    foreach block [dict get $modules $module blocks] {
        if {[dict exists $modules $block]} {
            dict for {vt number} [count $block] {
                dict incr totals $vt $number
            }
        }
    }
    return $totals
}

set totals [count $top]
set cells [expr {[dict get $totals R] + [dict get $totals L] + [dict get $totals SL]}]
if {$cells == 0} {
    puts "TARGET slvt_share_pct - $limit FAIL (no standard cells in $top)"
    exit 1
}
dict for {vt number} $totals {
    puts [format "%-3s %7d %5.1f%%" $vt $number [expr {100.0 * $number / $cells}]]
}
set share [expr {100.0 * [dict get $totals SL] / $cells}]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "TARGET slvt_share_pct %.1f %s %s" $share $limit $verdict]
exit [expr {$verdict ne "PASS"}]
