source flow/open.tcl
load_stage 2_pdn

# every plain flop becomes the scan flop of the same drive and threshold
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive vt]} {
        continue
    }
    set name [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_enable
    if {$group ne "NULL"} {
        $group addInst $flop
    }
    incr swapped
}
global_connect
puts "scan swap: $swapped flops"

# a flop left without a scan twin would drop out of the chains
set plain 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
        puts "no scan twin: [$inst getName] ($master)"
        incr plain
    }
}
if {$plain > 0} {
    error "$plain flops or latches have no scan twin"
}

save_stage 3_scan_swap
