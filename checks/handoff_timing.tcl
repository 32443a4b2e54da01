# Reads one level of the hand-off folder in a timing session of its own, as chip integration would: the
# kit's Liberty of one corner, the register file's view, the views of the hardened blocks from the same
# folder, the level's netlist and parasitics and the delivered SDC of one mode. Of the project it reads only
# the annotation check. It fails where the SDC holds anything but constraints (a file, a variable, another
# command), where it cannot be read or defines no clock, or where a loaded net has no parasitics.
set dir $::env(HANDOFF_LEVEL_DIR)
set design $::env(DESIGN_NAME)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set sdc $::env(HANDOFF_SDC)

set failures {}

# an SDC that reads alone holds only constraints and comments
set channel [open $sdc]
set number 0
foreach line [split [read $channel] \n] {
    incr number
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    # names in braces are quoted, and may hold any character
    regsub -all {\{[^{}]*\}} $line {{}} bare
    if {![regexp {^\s*(current_design|create_clock|create_generated_clock|set_\w+|group_path)\M} $bare] \
            || [regexp {\$|::|(^|\[)\s*(source|exec|open|file|info|if|proc)\M} $bare]} {
        lappend failures "$sdc line $number is not a plain constraint: [string range $line 0 80]"
    }
}
close $channel
puts "TARGET handoff_sdc $sdc [expr {[llength $failures] ? {FAIL} : {PASS}}]"

foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_verilog $dir/$design.v
link_design $design
read_spef $dir/$design.spef

if {[catch {read_sdc $sdc} message]} {
    lappend failures "reading $sdc: $message"
}
if {![llength [all_clocks]]} {
    lappend failures "$sdc defines no clock"
}

source checks/annotation.tcl
if {![all_loaded_nets_annotated]} {
    lappend failures "nets without parasitics"
}

# mean clock latency of the level's own registers, the rising edge at their clock pins
set latency_sum 0.0
set registers 0
foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && [string is double $arrival]} {
        set latency_sum [expr {$latency_sum + $arrival}]
        incr registers
    }
}

# the first failures are enough to act on
if {[llength $failures] > 5} {
    set failures [concat [lrange $failures 0 4] [list "and [expr {[llength $failures] - 5}] more"]]
}

set report [open $::env(HANDOFF_REPORT) w]
if {![llength $failures]} {
    puts $report [format "%s %s %s setup_wns_ps %.1f hold_wns_ps %.1f register_latency_ps %.1f registers %d" \
        $design $mode $corner [worst_slack -max] [worst_slack -min] \
        [expr {$registers ? $latency_sum / $registers : 0.0}] $registers]
}
foreach failure $failures {
    puts $report "FAIL $failure"
}
close $report
if {[llength $failures]} {
    error "hand-off timing of $design $mode at $corner: [join $failures {; }]"
}
