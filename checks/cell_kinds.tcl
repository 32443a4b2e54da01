# The placed cells of a routed database by kind, from the masters and the names that synthesis, scan, the
# tree builder and the repair steps give them. Fill and decap cells are counted apart and left out of the
# placed total. The first rule that matches an instance decides its kind.
read_db $::env(CELL_KINDS_ODB)

set kinds {
    {macros               master {^fakeregfile}}
    {hardened_blocks      master {^cas_slice$}}
    {fill_and_decap       master {^(FILLER|DECAP)}}
    {taps_and_end_caps    master {^TAPCELL}}
    {flops_and_latches    master {^(SDF|DFF|DHL|DLL|ASYNC)}}
    {clock_gates          master {^ICG}}
    {clock_tree           name   {^(clkbuf|clkload|clkinv|cts_)}}
    {hold_buffers         name   {^hold}}
    {port_buffers         name   {^(input|output|port_buffer)[0-9_]}}
    {timing_repair        name   {^(rebuffer|split|clone|gate_clone)}}
    {design_repair        name   {^(wire|max_length|fanout|load_slew|repair|buffer)[0-9_]}}
    {tie_cells            master {^TIE}}
    {logic                master {.}}
}

set counts {}
set area {}
foreach kind $kinds {
    dict set counts [lindex $kind 0] 0
    dict set area [lindex $kind 0] 0.0
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    set leaf [lindex [split [$inst getName] /] end]
    foreach kind $kinds {
        lassign $kind kind_name field pattern
        set text [expr {$field eq "master" ? $master_name : $leaf}]
        if {[regexp $pattern $text]} {
            dict incr counts $kind_name
            dict set area $kind_name [expr {[dict get $area $kind_name] \
                + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
            break
        }
    }
}

set placed 0
set placed_area 0.0
set lines {}
foreach kind $kinds {
    set kind_name [lindex $kind 0]
    set count [dict get $counts $kind_name]
    lappend lines [format "%-20s %8d %12.1f" $kind_name $count [dict get $area $kind_name]]
    if {$kind_name ne "fill_and_decap"} {
        incr placed $count
        set placed_area [expr {$placed_area + [dict get $area $kind_name]}]
    }
}
set channel [open $::env(CELL_KINDS_REPORT).tmp w]
puts $channel "placed cells of $::env(CELL_KINDS_ODB) by kind: count, area um2 (fill and decap not in the total)"
puts $channel [join $lines \n]
puts $channel [format "%-20s %8d %12.1f" placed_total $placed $placed_area]
close $channel
file rename -force $::env(CELL_KINDS_REPORT).tmp $::env(CELL_KINDS_REPORT)
if {$placed == 0} {
    error "no placed cells in $::env(CELL_KINDS_ODB)"
}
