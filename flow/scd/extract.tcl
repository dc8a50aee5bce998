# Top wire extraction for each corner

# Extract each corner's wires as sign-off reads them
# The kit's own RCX rules and the cut resistances of its technology LEF (20 ohm a via up to
# Via4, where the platform's LEF gives 2), with the wire capacitance taken 1.12 times at the
# slow corner and 0.88 times at the fast. The platform's cut resistances come back afterwards.
proc extract_corners {stem} {
    set tech [ord::get_db_tech]
    set kept {}
    foreach {name ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
        set layer [$tech findLayer $name]
        lappend kept $layer [$layer getResistance]
        $layer setResistance $ohms
    }
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
    foreach {corner factor} {slow 1.12 fast 0.88} {
        adjust_rc -cc_factor $factor -gndc_factor $factor
        write_spef $::env(RESULTS_DIR)/${stem}_$corner.spef
        puts "Wrote $::env(RESULTS_DIR)/${stem}_$corner.spef"
    }
    foreach {layer ohms} $kept {
        $layer setResistance $ohms
    }
}

# Read each corner's extracted wires
proc read_corners {stem} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(RESULTS_DIR)/${stem}_$corner.spef
    }
}

# Extract the routed top when run as a stage of its own
if {[info exists ::env(EXTRACT_STEM)]} {
    source $::env(SCRIPTS_DIR)/load.tcl
    load_design 5_route.odb 5_route.sdc
    define_process_corner -ext_model_index 0 X
    extract_corners $::env(EXTRACT_STEM)
}
