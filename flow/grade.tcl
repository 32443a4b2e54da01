#!/usr/bin/env tclsh

set flow_home [expr {[info exists env(FLOW_HOME)] ? $env(FLOW_HOME) : "/opt/orfs/flow"}]
set kit_dir [file join $flow_home platforms asap7 lib NLDM]
set settings_file flow/grade.cfg
set sdc_file sdc/grade.sdc
set make_file build/grade/libs.mk

foreach {option value} $argv {
    switch -- $option {
        -kit { set kit_dir $value }
        -settings { set settings_file $value }
        -sdc { set sdc_file $value }
        -mk { set make_file $value }
        default {
            puts stderr "usage: grade.tcl ?-kit dir? ?-settings file? ?-sdc file? ?-mk file?"
            exit 2
        }
    }
}

set problems {}
proc complain {text} {
    lappend ::problems $text
    puts stderr "grade: $text"
}

proc near {a b} {
    expr {abs($a - $b) < 1e-6}
}

# the grade: 5% on-chip variation, 4% late aging, 10% variation on a typical-only view
set ocv 0.05
set aging 0.04
set typical_ocv 0.10
set floor [dict create \
    cell_late [expr {(1 + $ocv) * (1 + $aging)}] \
    net_late [expr {1 + $ocv}] \
    early [expr {1 - $ocv}] \
    typical_only_late [expr {(1 + $typical_ocv) * (1 + $aging)}] \
    typical_only_early [expr {1 - $typical_ocv}] \
    max_transition_ps 100 \
    max_clock_transition_ps 60]

# corners as name, volts, degrees
set corners {SS 0.63 100 TT 0.70 25 FF 0.77 0}
set thresholds {RVT LVT SLVT}
set families {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
set macro fakeregfile_128x64
set macro_pvt {0.70 25}

# no scan twin: DFFHQx4 and DFFLQx4 have Q where the scan flops have only QN, and the set/reset flop has none.
# Falling-edge flops are barred because every register of the design is rising-edge.
# The fractional-drive cells stay barred as the platform has them, to ease pin access.
set dont_use {DFFHQx4_ASAP7* DFFASRHQN*_ASAP7* DFFL*_ASAP7* SDFL*_ASAP7* *x1p*_ASAP7* *xp*_ASAP7*}

# settings
set settings {}
if {[catch {open $settings_file} channel]} {
    complain "can't read the settings $settings_file"
} else {
    foreach line [split [read $channel] \n] {
        set line [string trim [regsub {#.*} $line ""]]
        if {$line eq ""} continue
        if {[llength $line] != 2 || ![dict exists $floor [lindex $line 0]]} {
            complain "$settings_file: can't read '$line'"
            continue
        }
        lassign $line key value
        if {![string is double -strict $value]} {
            complain "$settings_file: $key is not a number ($value)"
            continue
        }
        dict set settings $key $value
    }
    close $channel
}
dict for {key bound} $floor {
    if {![dict exists $settings $key]} {
        complain "$settings_file gives no $key"
        continue
    }
    set value [dict get $settings $key]
    set loose [switch -glob -- $key {
        *_late { expr {$value < $bound - 1e-6} }
        early - *_early - max_* { expr {$value > $bound + 1e-6} }
    }]
    if {$loose} {
        complain "$key $value is looser than the grade's [format %.4g $bound]"
    }
}

# Liberty header, up to the first cell
proc liberty_header {path} {
    set channel [open $path rb]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    fconfigure $channel -translation auto -encoding iso8859-1
    set header [dict create conditions {}]
    set block ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*cell\s*\(} $line]} break
        if {[regexp {^\s*(nom_voltage|nom_temperature|default_max_transition|default_operating_conditions|time_unit)\s*:\s*"?([^";]+)"?\s*;} $line -> key value]} {
            dict set header $key [string trim $value]
        } elseif {[regexp {^\s*capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)} $line -> number unit]} {
            dict set header load_unit [expr {$number + 0}][string tolower $unit]
        } elseif {[regexp {^\s*voltage_map\s*\(\s*VDD\s*,\s*([-0-9.]+)\s*\)} $line -> volts]} {
            dict set header vdd $volts
        } elseif {[regexp {^\s*operating_conditions\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
            set block [string trim $name]
            dict set header conditions $block {}
        } elseif {$block ne "" && [regexp {^\s*(voltage|temperature)\s*:\s*([-0-9.]+)} $line -> key value]} {
            dict set header conditions $block $key $value
        } elseif {$block ne "" && [regexp {^\s*\}} $line]} {
            set block ""
        }
    }
    close $channel
    return $header
}

proc picoseconds {value unit} {
    switch -- $unit {
        1ps { return $value }
        1ns { return [expr {$value * 1000.0}] }
    }
    return ""
}

# the library's stated voltage and temperature, and its transition limit against the grade's
proc check_library {path volts degrees} {
    set name [file tail $path]
    if {![file readable $path]} {
        complain "$name is missing"
        return
    }
    if {[catch {liberty_header $path} header]} {
        complain "$name can't be read: $header"
        return
    }
    foreach key {nom_voltage nom_temperature default_max_transition default_operating_conditions time_unit} {
        if {![dict exists $header $key]} {
            complain "$name states no $key"
            return
        }
    }
    if {![near [dict get $header nom_voltage] $volts]} {
        complain "$name: nom_voltage [dict get $header nom_voltage], the corner is at $volts V"
    }
    if {![near [dict get $header nom_temperature] $degrees]} {
        complain "$name: nom_temperature [dict get $header nom_temperature], the corner is at $degrees C"
    }
    if {[dict exists $header vdd] && ![near [dict get $header vdd] $volts]} {
        complain "$name: VDD is mapped to [dict get $header vdd] V, the corner is at $volts V"
    }
    set conditions [dict get $header conditions]
    if {![dict exists $conditions [dict get $header default_operating_conditions]]} {
        complain "$name: default_operating_conditions names no operating_conditions group"
    }
    dict for {block values} $conditions {
        if {![dict exists $values voltage] || ![near [dict get $values voltage] $volts]} {
            complain "$name: operating_conditions $block is not at $volts V"
        }
        if {![dict exists $values temperature] || ![near [dict get $values temperature] $degrees]} {
            complain "$name: operating_conditions $block is not at $degrees C"
        }
    }
    set limit [picoseconds [dict get $header default_max_transition] [dict get $header time_unit]]
    if {$limit eq ""} {
        complain "$name: time_unit [dict get $header time_unit] is not understood"
        return $header
    }
    foreach key {max_transition_ps max_clock_transition_ps} {
        if {[dict exists $::settings $key] && [dict get $::settings $key] > $limit} {
            complain "$key [dict get $::settings $key] is looser than $name's default_max_transition of [format %g $limit] ps"
        }
    }
    return $header
}

# standard cells of every corner and threshold
set libraries {}
foreach {corner volts degrees} $corners {
    foreach threshold $thresholds {
        foreach {family date} $families {
            set base asap7sc7p5t_${family}_${threshold}_${corner}_nldm_$date.lib
            set path [file join $kit_dir $base]
            if {![file exists $path] && [file exists $path.gz]} {
                set path $path.gz
            }
            set header [check_library $path $volts $degrees]
            dict lappend libraries $corner,$threshold $path
            if {$header eq ""} continue
            # the SDC is in ps and fF, which the first library read sets
            if {[dict get $header time_unit] ne "1ps" || ![dict exists $header load_unit] || [dict get $header load_unit] ne "1ff"} {
                complain "[file tail $path]: units are not ps and fF"
            }
        }
    }
}

# the macro has a typical view alone
set macro_path [file join $kit_dir $macro.lib]
set macro_header [check_library $macro_path {*}$macro_pvt]
set other_views [glob -nocomplain -directory $kit_dir -tails "${macro}_*.lib*"]
if {[llength $other_views]} {
    complain "$macro now has more views ([join $other_views]): give them corners"
}

# every dont-use pattern must still name a cell
set cells {}
foreach path [dict get $libraries SS,RVT] {
    if {![file readable $path]} continue
    set channel [open $path rb]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    fconfigure $channel -translation auto -encoding iso8859-1
    foreach {- cell} [regexp -all -inline -line {^\s*cell\s*\(\s*"?(\w+)} [read $channel]] {
        lappend cells $cell
    }
    close $channel
}
foreach pattern $dont_use {
    if {![llength [lsearch -all -glob $cells $pattern]]} {
        complain "dont-use pattern $pattern matches no cell of the kit"
    }
}

if {[llength $problems]} {
    puts stderr "grade: [llength $problems] problems; nothing written"
    exit 1
}

# constraints
set macro_cells "\[get_lib_cells */$macro\]"
set sdc [join [list \
    "# generated by flow/grade.tcl from the installed kit; change flow/grade.cfg, not this file" \
    "# SS [lindex $corners 1] V [lindex $corners 2] C, $macro typical only ([lindex $macro_pvt 0] V [lindex $macro_pvt 1] C)" \
    "" \
    "set_timing_derate -late -cell_delay [dict get $settings cell_late]" \
    "set_timing_derate -late -net_delay [dict get $settings net_late]" \
    "set_timing_derate -early -cell_delay [dict get $settings early]" \
    "set_timing_derate -early -net_delay [dict get $settings early]" \
    "" \
    "# the macro is timed on its typical view, so it carries the wider variation of such a view" \
    "if {\[llength \[get_lib_cells -quiet */$macro\]\]} {" \
    "    set_timing_derate -late -cell_delay [dict get $settings typical_only_late] $macro_cells" \
    "    set_timing_derate -early -cell_delay [dict get $settings typical_only_early] $macro_cells" \
    "}" \
    "" \
    "set_max_transition [dict get $settings max_transition_ps] \[current_design\]" \
    "set_max_transition -clock_path [dict get $settings max_clock_transition_ps] \[all_clocks\]" \
    ] \n]\n

# library lists, the macro last because its view is in ns and pF
set make [list "# generated by flow/grade.tcl from $kit_dir" ""]
foreach {corner volts degrees} $corners {
    set all {}
    foreach threshold $thresholds {
        lappend make "${corner}_${threshold}_LIB_FILES := \\\n    [join [dict get $libraries $corner,$threshold] " \\\n    "]"
        lappend all "\$(${corner}_${threshold}_LIB_FILES)"
    }
    lappend make "${corner}_LIB_FILES := [join $all]" ""
}
lappend make "MACRO_LIB_FILES := $macro_path"
lappend make "TYPICAL_ONLY_MACROS := $macro"
lappend make "DONT_USE_CELLS := [join $dont_use]"
set make [join $make \n]\n

proc write_file {path text} {
    file mkdir [file dirname $path]
    set channel [open $path.tmp w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.tmp $path
}
write_file $sdc_file $sdc
write_file $make_file $make

set slow [lrange $corners 0 2]
puts "grade: [dict size $libraries] library sets checked, [lindex $slow 0] at [lindex $slow 1] V [lindex $slow 2] C"
puts "grade: $macro has a typical view only ([lindex $macro_pvt 0] V [lindex $macro_pvt 1] C), derated [dict get $settings typical_only_late] late and [dict get $settings typical_only_early] early"
puts "grade: wrote $sdc_file and $make_file"
