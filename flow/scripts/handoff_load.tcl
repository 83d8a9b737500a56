# loads a stage of the flow for the hand-off at the named corners, for
# example slow_1p08V_125C; every corner takes the Liberty files of its
# process corner and the hand-off SPEF, or before routing an estimate
proc handoff_load {stage corners} {
    set several [expr {[llength $corners] > 1}]
    if {$several} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set process [lindex [split $corner _] 0]
        foreach library $::env([string toupper $process]_LIB_FILES) {
            if {$several} {
                read_liberty -corner $corner $library
            } else {
                read_liberty $library
            }
        }
    }
    read_db $::env(RESULTS_DIR)/$stage.odb

    if {[handoff_routed $stage]} {
        foreach corner $corners {
            set spef $::env(XPIC_HANDOFF)/xpic_$corner.spef
            if {![file exists $spef]} {
                error "no parasitics at $spef"
            }
            if {$several} {
                read_spef -corner $corner $spef
            } else {
                read_spef $spef
            }
        }
        puts "handoff: $stage with extracted parasitics at $corners"
    } else {
        source $::env(PLATFORM_DIR)/setRC.tcl
        estimate_parasitics -placement
        puts "handoff: $stage with parasitics estimated from placement at $corners"
    }

    # the mode SDC propagates the clocks once the tree is built
    set ::clock_tree_built [regexp {^[456]_} $stage]
}

proc handoff_routed {stage} {
    return [regexp {^(5_2|5_3|5_4|5_route|6_)} $stage]
}
