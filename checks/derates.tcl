foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty $lib
}
if {[catch {read_def $::env(DEF_FILE)} message]} {
    puts "TARGET derates - - FAIL (cannot read $::env(DEF_FILE))"
    exit 1
}

# The constraints are read as layout reads them. Clocks are then ideal, so that a path that starts at the
# macro arrives there after its clock-to-output delay alone.
set ::scan_en_free 1
read_sdc $::env(SDC_FILE)
unset_propagated_clock [all_clocks]

# parasitics of the routed or placed layout
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    read_spef $::env(SPEF_FILE)
} else {
    estimate_parasitics -placement
}

set failures 0
proc target {name value limit verdict} {
    puts [format "TARGET %s %s %s %s" $name $value $limit $verdict]
    if {$verdict ne "PASS"} {
        incr ::failures
    }
}

# pins and arrivals of the worst path through the given pins
proc path_points {delay through} {
    set options {}
    foreach pin $through {
        lappend options -through $pin
    }
    set ends [find_timing_paths {*}$options -path_delay $delay -group_path_count 1]
    if {![llength $ends]} {
        return {}
    }
    set points {}
    foreach point [get_property [lindex $ends 0] points] {
        lappend points [get_property $point pin] [get_property $point arrival]
    }
    return $points
}

# delays of each step of a path, with the derates in force and without them
proc steps {derated plain} {
    set result [dict create]
    set previous ""
    foreach pin [dict keys $derated] {
        set step_derated [dict get $derated $pin]
        set step_plain [dict get $plain $pin]
        if {$previous ne ""} {
            set step_derated [expr {$step_derated - [dict get $derated $previous]}]
            set step_plain [expr {$step_plain - [dict get $plain $previous]}]
        }
        set name [get_full_name $pin]
        if {$previous eq ""} {
            set kind start
        } elseif {[string first / $name] >= 0 && [get_property $pin direction] eq "output"} {
            set kind cell
        } else {
            set kind net
        }
        dict lappend result $kind [list $step_derated $step_plain $name]
        set previous $pin
    }
    return $result
}

# the derate of the longest step of a kind; a step under 0.1 ps gives too coarse a ratio
proc derate {steps} {
    set longest [lindex [lsort -real -decreasing -index 1 $steps] 0]
    lassign $longest derated plain pin
    if {$plain eq "" || $plain < 0.1} {
        return {}
    }
    return [list [format "%.4f" [expr {$derated / $plain}]] $pin [format "%.2f" $plain]]
}

proc judge {name steps limit late} {
    set found [derate $steps]
    if {![llength $found]} {
        target $name - $limit "FAIL (no step of 0.1 ps or more)"
        return
    }
    lassign $found value pin plain
    puts "$name: $value on $pin ($plain ps without derate)"
    set met [expr {$late ? $value >= $limit - 0.0005 : $value <= $limit + 0.0005}]
    target $name $value $limit [expr {$met ? "PASS" : "FAIL"}]
}

# the worst path of the design, and the worst path from a macro output where there is one
set macros [get_cells -quiet -hierarchical -filter "ref_name == $::env(DERATE_MACRO)"]
set paths {worst {}}
if {[llength $macros]} {
    lappend paths macro [list [lindex [get_pins -of_objects [lindex $macros 0] -filter "direction == output"] 0]]
}

# Each path is timed late and early through the same pins, with the derates and again once they are off.
foreach {path through} $paths {
    set pins($path) [dict keys [path_points max $through]]
}
foreach delay {max min} {
    foreach {path through} $paths {
        set derated($delay,$path) {}
        if {[llength $pins($path)]} {
            set derated($delay,$path) [path_points $delay $pins($path)]
        }
    }
}
unset_timing_derate
foreach name [array names derated] {
    lassign [split $name ,] delay path
    set plain($name) {}
    if {[llength $derated($name)]} {
        set plain($name) [path_points $delay $pins($path)]
    }
}

foreach {delay side limits} [list max late $::env(DERATE_LATE) min early $::env(DERATE_EARLY)] {
    lassign $limits cell_limit net_limit macro_limit
    set found [dict create cell {} net {} start {} macro {}]
    foreach {path through} $paths {
        set name $delay,$path
        if {![llength $derated($name)] || [dict keys $plain($name)] ne [dict keys $derated($name)]} {
            target derate_${side}_$path - - "FAIL (no $path path to compare)"
            continue
        }
        dict for {kind steps} [steps $derated($name) $plain($name)] {
            if {$path eq "macro" && $kind eq "start"} {
                set kind macro
            }
            dict lappend found $kind {*}$steps
        }
    }
    set late [expr {$side eq "late"}]
    judge derate_${side}_cell [dict get $found cell] $cell_limit $late
    judge derate_${side}_net [dict get $found net] $net_limit $late
    if {[llength $macros]} {
        judge derate_${side}_macro [dict get $found macro] $macro_limit $late
    }
}
exit [expr {$failures > 0}]
