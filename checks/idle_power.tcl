foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
}
set limit $::env(IDLE_LIMIT)
if {[catch {read_def $::env(DEF_FILE)} message]} {
    puts "TARGET idle_power_pct - $limit FAIL (cannot read $::env(DEF_FILE))"
    exit 1
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(SPEF_FILE) ne ""} {
    read_spef $::env(SPEF_FILE)
} else {
    estimate_parasitics -placement
}

# Standard-cell power of one window: sequential, combinational and clock. Macros and pads are left out.
proc cell_power {window} {
    set vcd $::env(WINDOW_DIR)/$window.vcd
    if {[catch {read_vcd -scope $::env(VCD_SCOPE) $vcd} message]} {
        puts "TARGET idle_power_pct - $::env(IDLE_LIMIT) FAIL (cannot read $vcd: $message)"
        exit 1
    }
    set report $::env(WINDOW_DIR)/$window.power.rpt
    report_power -digits 6 > $report
    report_activity_annotation >> $report
    set channel [open $report]
    set text [read $channel]
    close $channel
    set total 0.0
    foreach group {Sequential Combinational Clock} {
        if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $text -> watts]} {
            puts "TARGET idle_power_pct - $::env(IDLE_LIMIT) FAIL (no $group power in $report)"
            exit 1
        }
        set total [expr {$total + $watts}]
    }
    # a scope that matches nothing leaves every pin at the default activity
    if {![regexp -line {^vcd\s+(\d+)} $text -> annotated] || $annotated == 0} {
        puts "TARGET idle_power_pct - $::env(IDLE_LIMIT) FAIL (no pin annotated from $vcd under $::env(VCD_SCOPE))"
        exit 1
    }
    puts [format "%s: standard cells %.4f mW, %d pins from the run" $window [expr {$total * 1e3}] $annotated]
    return $total
}

set full [cell_power full]
set idle [cell_power idle]
if {$full <= 0} {
    puts "TARGET idle_power_pct - $limit FAIL (no power at full load)"
    exit 1
}
set value [expr {100.0 * $idle / $full}]
set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
puts [format "TARGET idle_power_pct %.1f %s %s" $value $limit $verdict]
exit [expr {$verdict ne "PASS"}]
