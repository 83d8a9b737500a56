# parasitics for reports and repair: extracted from the wires of a routed
# database, estimated from placement before routing
proc xpic_parasitics {stage} {
    if {[regexp {^(5_2|5_3|5_4|5_route|6_)} $stage]} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::env(RCX_RULES)

        # the rules are nominal only; sign-off takes max and min RC as 1.12
        # and 0.88 times nominal, so slow and fast get their own copy
        set previous 1.0
        foreach {corner factor} {slow 1.12 fast 0.88} {
            set step [expr {$factor / $previous}]
            adjust_rc -res_factor $step -cc_factor $step -gndc_factor $step
            set previous $factor
            write_spef $::env(OBJECTS_DIR)/${stage}_$corner.spef
            read_spef -corner $corner $::env(OBJECTS_DIR)/${stage}_$corner.spef
        }
        puts "parasitics: extracted from the routed wires of $stage, RC x1.12 at slow and x0.88 at fast"
    } else {
        estimate_parasitics -placement
        puts "parasitics: estimated from the placement of $stage"
    }
}
