# Whether every driver that has a load carries parasitics. A driver without them counts only where its net
# has a load: unused outputs (spare register file bits, unconnected full adder carries) have no wire. Prints
# each missing one.
proc all_loaded_nets_annotated {} {
    sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set missing 0
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name] || [string match *:* $name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            set pin [get_ports -quiet $name]
        }
        if {![llength $pin]} {
            puts "no parasitics: $name"
            incr missing
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
                + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
            puts "no parasitics: $name"
            incr missing
        }
    }
    return [expr {!$missing && [regexp {Found 0 partially unannotated drivers} $annotation]}]
}
