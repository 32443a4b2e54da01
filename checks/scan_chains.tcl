set top ""
set out ""
set cell_files {}
set netlists {}
for {set i 0} {$i < $argc} {incr i} {
    set word [lindex $argv $i]
    switch -- $word {
        -top { set top [lindex $argv [incr i]] }
        -out { set out [lindex $argv [incr i]] }
        -cells { set cell_files [lindex $argv [incr i]] }
        default { lappend netlists $word }
    }
}
if {$top eq "" || $out eq "" || ![llength $netlists]} {
    puts stderr "usage: scan_chains.tcl -top NAME -out FILE -cells FILES NETLIST..."
    exit 2
}

proc read_text {name} {
    set channel [open $name]
    set text [read $channel]
    close $channel
    regsub -all {/\*.*?\*/} $text {} text
    regsub -all {//[^\n]*} $text {} text
    return $text
}

# name, header and body of each module of a file
proc split_modules {text} {
    set result {}
    set from 0
    while {[regexp -indices -start $from {\mmodule\s+([^\s;(]+)} $text whole name]} {
        set header_end [string first ";" $text [lindex $whole 1]]
        set end [string first "endmodule" $text $header_end]
        if {$header_end < 0 || $end < 0} {
            break
        }
        lappend result [string range $text {*}$name] \
            [string range $text [lindex $name 1]+1 $header_end-1] \
            [string range $text $header_end+1 $end-1]
        set from [expr {$end + 9}]
    }
    return $result
}

# output pins of the cell models
set outputs [dict create]
foreach name $cell_files {
    foreach {cell header body} [split_modules [read_text $name]] {
        dict set outputs $cell {}
        foreach {- pins} [regexp -all -inline {\moutput\s+(?:(?:logic|wire|reg)\s+)?(?:\[[^\]]*\]\s*)?(\w+(?:\s*,\s*\w+)*)} "$header;$body"] {
            foreach pin [split $pins ,] {
                set pin [string trim $pin]
                if {$pin ni {input output inout}} {
                    dict lappend outputs $cell $pin
                }
            }
        }
    }
}

# bits of a port or connection expression, most significant first
proc bits {expression} {
    set expression [string trim $expression]
    if {[string index $expression 0] eq "\{"} {
        set result {}
        foreach part [split [string range $expression 1 end-1] ,] {
            lappend result {*}[bits $part]
        }
        return $result
    }
    if {[regexp {^([A-Za-z_]\w*)\[(\d+):(\d+)\]$} $expression -> name high low]} {
        set result {}
        set step [expr {$high >= $low ? -1 : 1}]
        for {set bit $high} {$bit != $low + $step} {incr bit $step} {
            lappend result "$name\[$bit\]"
        }
        return $result
    }
    return [list $expression]
}

# modules: ports, cells and assignments
set modules [dict create]
foreach name $netlists {
    set text [read_text $name]
    foreach {module header body} [split_modules $text] {
        set ports [dict create]
        set cells [dict create]
        set aliases [dict create]
        foreach statement [split $body ";"] {
            set statement [string trim [regsub -all {\s+} $statement " "]]
            if {[regexp {^(input|output|inout) (?:wire )?(?:\[(\d+):(\d+)\] )?(.+)$} $statement -> direction high low names]} {
                foreach port [split $names ,] {
                    set port [string trim $port]
                    set width [expr {$high eq "" ? "" : "\[$high:$low\]"}]
                    dict set ports $port [list $direction [bits $port$width]]
                }
            } elseif {[regexp {^assign (\S+) = (\S+)$} $statement -> left right]} {
                dict set aliases $left $right
            } elseif {[regexp {^(\S+) (\\\S+|\S+) ?\((.*)\)$} $statement -> cell instance connections]} {
                set pins [dict create]
                foreach {- pin net} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $connections] {
                    dict set pins $pin [string trim $net]
                }
                dict set cells $instance [list $cell $pins]
            }
        }
        dict set modules $module [dict create ports $ports cells $cells aliases $aliases]
    }
}
if {![dict exists $modules $top]} {
    puts "FAIL no module $top in $netlists"
    exit 1
}

# drivers once every module is known, since a block's outputs come from its own ports
proc pin_bits {module cell pin net} {
    global modules
    if {[dict exists $modules $cell]} {
        set port [dict get $modules $cell ports $pin]
        set names [lindex $port 1]
        set nets [bits $net]
        if {[llength $names] != [llength $nets]} {
            error "$module: $pin of a $cell takes [llength $names] bits, connected to [llength $nets]"
        }
        return [lmap name $names net $nets {list $name $net [lindex $port 0]}]
    }
    global outputs
    set direction [expr {$pin in [dict get $outputs $cell] ? "output" : "input"}]
    return [list [list $pin $net $direction]]
}

set flops [dict create]
dict for {module content} $modules {
    set drivers [dict create]
    set inputs [dict create]
    set own 0
    dict for {instance entry} [dict get $content cells] {
        lassign $entry cell pins
        if {![dict exists $modules $cell] && ![dict exists $outputs $cell]} {
            puts "FAIL $module: no model of $cell ($instance)"
            exit 1
        }
        if {[regexp {^(SDF|DFF|DHL|DLL)} $cell]} {
            incr own
        }
        dict for {pin net} $pins {
            foreach bit [pin_bits $module $cell $pin $net] {
                lassign $bit name net direction
                if {$direction eq "output"} {
                    dict set drivers $net [list $instance $name]
                } else {
                    dict set inputs $instance $name $net
                }
            }
        }
    }
    dict set modules $module drivers $drivers
    dict set modules $module inputs $inputs
    dict set flops $module $own
}

# flops of a module with the blocks inside it
proc all_flops {module} {
    global modules flops
    set count [dict get $flops $module]
    dict for {instance entry} [dict get $modules $module cells] {
        set cell [lindex $entry 0]
        if {[dict exists $modules $cell]} {
            incr count [all_flops $cell]
        }
    }
    return $count
}

# one chain, from an output bit back to the input that feeds it: length, inversion, own flops
proc trace {module port} {
    global modules traced
    if {[info exists traced($module,$port)]} {
        return $traced($module,$port)
    }
    set content [dict get $modules $module]
    set inputs [dict create]
    dict for {name entry} [dict get $content ports] {
        if {[lindex $entry 0] eq "input"} {
            foreach bit [lindex $entry 1] {
                dict set inputs $bit 1
            }
        }
    }
    set net $port
    set length 0
    set invert 0
    set own {}
    for {set step 0} {$step < 200000} {incr step} {
        if {[dict exists $inputs $net]} {
            set traced($module,$port) [list $length $invert $net $own]
            return $traced($module,$port)
        }
        if {[dict exists $content aliases $net]} {
            set net [dict get $content aliases $net]
            continue
        }
        if {![dict exists $content drivers $net]} {
            error "$module: $port reaches $net, which nothing drives"
        }
        lassign [dict get $content drivers $net] instance pin
        set cell [lindex [dict get $content cells $instance] 0]
        set pins [dict get $content inputs $instance]
        if {[regexp {^SDFH} $cell] && $pin eq "QN"} {
            incr length
            set invert [expr {!$invert}]
            lappend own $instance
            set net [dict get $pins SI]
        } elseif {[regexp {^(BUF|HB)} $cell] && $pin eq "Y"} {
            set net [dict get $pins A]
        } elseif {[regexp {^INV} $cell] && $pin eq "Y"} {
            set invert [expr {!$invert}]
            set net [dict get $pins A]
        } elseif {[dict exists $modules $cell] && [regexp {^scan_out(\[\d+\])$} $pin -> index]} {
            lassign [trace $cell $pin] inner_length inner_invert start
            if {$start ne "scan_in$index"} {
                error "$module: $instance/$pin starts at $start inside the $cell"
            }
            incr length $inner_length
            set invert [expr {$invert ^ $inner_invert}]
            set net [dict get $pins $start]
        } else {
            error "$module: $port leaves the scan path at $instance/$pin ($cell)"
        }
    }
    error "$module: $port runs in a loop"
}

# every chain of the top, and every flop in exactly one chain
set chains [lreverse [lindex [dict get $modules $top ports scan_out] 1]]
set count [llength $chains]
set lengths [lrepeat $count 0]
set inverts [lrepeat $count 0]
set failures 0
foreach chain $chains {
    regexp {\[(\d+)\]} $chain -> index
    if {[catch {trace $top $chain} result]} {
        puts "FAIL chain $index: $result"
        incr failures
        continue
    }
    lassign $result length invert start
    if {$start ne "scan_in\[$index\]"} {
        puts "FAIL chain $index starts at $start"
        incr failures
    }
    lset lengths $index $length
    lset inverts $index $invert
    puts [format "chain %3d: %4d flops, %s" $index $length [expr {$invert ? "inverting" : "not inverting"}]]
}

# within each module a flop belongs to one chain, and every flop to some chain
foreach name [array names traced] {
    lassign [split $name ,] module
    foreach flop [lindex $traced($name) 3] {
        incr seen($module,$flop)
    }
}
set twice [llength [lmap name [array names seen] {if {$seen($name) > 1} {set name} else continue}]]
if {$twice} {
    puts "FAIL $twice flops stand in more than one chain"
    incr failures
}
set total [all_flops $top]
set chained [tcl::mathop::+ {*}$lengths]
puts "flops $total, in chains $chained"
if {$chained != $total} {
    puts "FAIL [expr {$total - $chained}] flops are in no chain"
    incr failures
}
if {$failures} {
    exit 1
}

set file [open $out w]
puts $file "localparam int CHAINS = $count;"
puts $file "localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
puts $file "localparam bit INVERT \[CHAINS\] = '{[join $inverts {, }]};"
close $file
