# parasitics for reports and repair: extracted from the wires of a routed
# database (one rule set, read for both corners), estimated from placement
# before routing
proc xpic_parasitics {stage} {
    if {[regexp {^(5_2|5_3|5_4|5_route|6_)} $stage]} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        set spef $::env(OBJECTS_DIR)/$stage.spef
        write_spef $spef
        foreach corner {slow fast} {
            read_spef -corner $corner $spef
        }
        puts "parasitics: extracted from the routed wires of $stage"
    } else {
        estimate_parasitics -placement
        puts "parasitics: estimated from the placement of $stage"
    }
}
