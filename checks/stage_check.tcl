source flow/open.tcl
read_db $::level_dir/$::env(CHECK_STAGE).odb
set problems 0

# constraints: every line that reading them prints is a name that matched nothing or a command that failed
sta::redirect_string_begin
read_sdc $::env(SDC_FILE)
set sdc_text [string trim [sta::redirect_string_end]]
if {$sdc_text ne ""} {
    puts "FAIL constraints print while they are read:\n$sdc_text"
    incr problems
}

# endpoints: no register input or output port without a timing check
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops
set setup_text [string trim [sta::redirect_string_end]]
if {$setup_text ne ""} {
    set lines [split $setup_text \n]
    puts "FAIL check_setup reports [llength $lines] lines, first ones:"
    puts [join [lrange $lines 0 20] \n]
    incr problems
}

# macros: placed, inside the core, unrotated, no overlap
set block [ord::get_db_block]
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
        puts "FAIL macro $name is not placed"
        incr problems
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "FAIL macro $name lies outside the core"
        incr problems
    }
    if {[$inst getOrient] ni {R0 MX}} {
        puts "FAIL macro $name is turned to [$inst getOrient]"
        incr problems
    }
    foreach other $boxes {
        lassign $other other_name other_box
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            puts "FAIL macro $name overlaps $other_name"
            incr problems
        }
    }
    lappend boxes [list $name $box]
}

# supplies: every power and ground pin on a supply net
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            if {$open_pins < 10} {
                puts "FAIL [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
            }
            incr open_pins
        }
    }
}
if {$open_pins > 0} {
    puts "FAIL $open_pins supply pins unconnected"
    incr problems
}
foreach net {VDD VSS} {
    if {[$block findNet $net] eq "NULL"} {
        puts "FAIL supply net $net is missing"
        incr problems
    }
}

if {$problems > 0} {
    puts "stage check of $::env(CHECK_STAGE): $problems problems"
    exit 1
}
puts "stage check of $::env(CHECK_STAGE): clean ([llength $boxes] macros)"
