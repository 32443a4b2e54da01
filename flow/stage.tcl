set level_dir $::env(LEVEL_DIR)

# scan_en stays free in layout so that the scan paths are timed and get hold repair
set ::scan_en_free 1

proc read_constraints {} {
    read_sdc $::env(SDC_FILE)
    source $::env(PLATFORM_DIR)/setRC.tcl
    # the platform's clock wire estimate is M2-like; the trunks run on M5
    set_wire_rc -clock -layer M5
    set_dont_use $::env(DONT_USE_CELLS)
}

proc load_stage {name} {
    read_db $::level_dir/$name.odb
    read_constraints
}

proc save_stage {name} {
    write_db $::level_dir/$name.odb.tmp
    file rename -force $::level_dir/$name.odb.tmp $::level_dir/$name.odb
}
