foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
set limit $::env(CHANNEL_LIMIT)
set blocks $::env(CHANNEL_BLOCKS)
if {[catch {read_def $::env(DEF_FILE)} message]} {
    puts "TARGET slice_channel_um - $limit FAIL (cannot read $::env(DEF_FILE))"
    exit 1
}

# the hardened slices, west to east
set slices {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $::env(CHANNEL_MASTER)} {
        set box [$inst getBBox]
        lappend slices [list [$inst getName] [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
}
if {[llength $slices] != $blocks} {
    puts "TARGET slice_channel_um - $limit FAIL ([llength $slices] instances of $::env(CHANNEL_MASTER), expected $blocks)"
    exit 1
}
set slices [lsort -integer -index 1 $slices]

# A channel is the gap between neighbours that share rows. Slices that overlap, or that do not stand in one
# row, fail.
set widest 0.0
set failures 0
foreach west [lrange $slices 0 end-1] east [lrange $slices 1 end] {
    lassign $west west_name - west_right west_bottom west_top
    lassign $east east_name east_left - east_bottom east_top
    set width [ord::dbu_to_microns [expr {$east_left - $west_right}]]
    puts [format "channel %s to %s: %.3f um" $west_name $east_name $width]
    if {$width < 0} {
        puts "overlap: $west_name and $east_name"
        incr failures
    }
    if {$west_bottom != $east_bottom || $west_top != $east_top} {
        puts "not in one row: $west_name and $east_name"
        incr failures
    }
    set widest [expr {max($widest, $width)}]
}

set verdict [expr {$widest <= $limit && $failures == 0 ? "PASS" : "FAIL"}]
puts [format "TARGET slice_channel_um %.3f %s %s" $widest $limit $verdict]
exit [expr {$verdict ne "PASS"}]
