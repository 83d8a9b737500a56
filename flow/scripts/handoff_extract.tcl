source $::env(XPIC_ROOT)/flow/scripts/handoff_load.tcl
if {![handoff_routed $::env(XPIC_STAGE)]} {
    puts "handoff: $::env(XPIC_STAGE) is not routed, so no SPEF is written"
    exit 0
}

# extraction runs in a session of its own, because it changes the router's
# patches in the database
read_db $::env(RESULTS_DIR)/$::env(XPIC_STAGE).odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

# the rules are nominal; as in sign-off, slow takes 1.12 and fast 0.88 times
# nominal RC, so every corner after the first is scaled from the one before
set previous 1.0
foreach corner $::env(XPIC_CORNERS) {
    set factor [dict get {slow 1.12 typ 1.0 fast 0.88} [lindex [split $corner _] 0]]
    if {$factor != $previous} {
        set step [expr {$factor / $previous}]
        adjust_rc -res_factor $step -cc_factor $step -gndc_factor $step
        set previous $factor
    }
    write_spef $::env(XPIC_HANDOFF)/xpic_$corner.spef
    puts "handoff: xpic_$corner.spef, RC x$factor"
}
