# setup at the slow corner, hold at both; the macro has only its typical view, which serves in both,
# while a hardened block brings a view of each corner
define_corners ss ff
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIB_FILES)] {
    read_liberty -corner ss $lib
}
if {[info exists ::env(FF_MACRO_LIB_FILES)]} {
    set ff_macro_libs $::env(FF_MACRO_LIB_FILES)
} else {
    set ff_macro_libs $::env(MACRO_LIB_FILES)
}
foreach lib [concat $::env(FF_LIB_FILES) $ff_macro_libs] {
    read_liberty -corner ff $lib
}

source flow/stage.tcl
set ::clock_tree_built 1

# Trunk nets are the clock nets above the leaf buffers: no register or macro clock pin hangs on them.
# They are kept to the trunk layers; the nets at the registers may use any clock layer.
proc clock_nets {} {
    set block [ord::get_db_block]
    set nets {}
    set front [list [[$block findBTerm core_clk] getNet]]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            if {[dict exists $nets [$net getName]]} {
                continue
            }
            set leaf 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^(BUF|INV|ICG|CKINV)} $master]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                            lappend next [$out getNet]
                        }
                    }
                } else {
                    set leaf 1
                }
            }
            dict set nets [$net getName] [expr {$leaf ? "leaf" : "trunk"}]
        }
        set front $next
    }
    return $nets
}

proc keep_trunks_on {layers} {
    set trunks {}
    dict for {name kind} [clock_nets] {
        if {$kind eq "trunk"} {
            lappend trunks $name
        }
    }
    set_net_routing -layers $layers [get_nets $trunks]
    puts "clock trunks on $layers: [llength $trunks] nets"
}

# Tree nets over the clock slew limit get the strongest driver of their kind; returns how many changed.
proc strengthen_clock_drivers {} {
    set block [ord::get_db_block]
    set tree [clock_nets]
    set resized {}
    foreach pin [get_pins -of_objects [get_nets [dict keys $tree]]] {
        if {[get_property $pin slew_max] <= $::env(CLOCK_SLEW_LIMIT)} {
            continue
        }
        set net [get_nets -of_objects $pin]
        set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
        set name [get_full_name $driver]
        if {$name in $resized || ![regexp {^(ICG|BUF)x\w+_ASAP7_75t_(R|L|SL)$} [get_property $driver ref_name] -> kind vt]} {
            continue
        }
        set strongest [dict get {ICG ICGx8DC BUF BUFx16f} $kind]_ASAP7_75t_$vt
        if {[get_property $driver ref_name] eq $strongest} {
            continue
        }
        set inst [$block findInst $name]
        $inst setDoNotTouch 0
        replace_cell $name $strongest
        $inst setDoNotTouch 1
        lappend resized $name
    }
    puts "clock drivers made stronger: [llength $resized]"
    return [llength $resized]
}
