foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
set limit $::env(UTILIZATION_LIMIT)
if {[catch {read_def $::env(DEF_FILE)} message]} {
    puts "TARGET slice_start_utilization_pct - $limit FAIL (cannot read $::env(DEF_FILE))"
    exit 1
}

set db [ord::get_db]
set block [ord::get_db_block]
proc area {master} {
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

# placed: every cell, tap and macro, without fill
set placed 0.0
set fixed 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
        continue
    }
    set placed [expr {$placed + [area $master]}]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
        set fixed [expr {$fixed + [area $master]}]
    }
}
puts [format "placed utilization %.1f%% of %.0f um2" [expr {100.0 * $placed / $core_area}] $core_area]

# The start is the synthesized netlist with its flops as their scan twins, beside the taps and macros that
# the floorplan adds. Layout buffers come on top of it.
if {[catch {open $::env(SYNTH_NETLIST)} channel]} {
    puts "TARGET slice_start_utilization_pct - $limit FAIL (cannot read $::env(SYNTH_NETLIST))"
    exit 1
}
set start $fixed
set cells 0
while {[gets $channel line] >= 0} {
    if {![regexp {^\s*(\w+_ASAP7_75t_\w+)\s} $line -> cell]} {
        continue
    }
    regsub {^DFFHQNx(\d)} $cell {SDFHx\1} cell
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
        puts "TARGET slice_start_utilization_pct - $limit FAIL (no LEF for $cell)"
        exit 1
    }
    set start [expr {$start + [area $master]}]
    incr cells
}
close $channel
if {$cells == 0} {
    puts "TARGET slice_start_utilization_pct - $limit FAIL (no cells in $::env(SYNTH_NETLIST))"
    exit 1
}

set value [expr {100.0 * $start / $core_area}]
set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
puts [format "TARGET slice_start_utilization_pct %.1f %s %s" $value $limit $verdict]
exit [expr {$verdict ne "PASS"}]
