# a report extracts into a folder of its own and removes it once the SPEF is
# read, so that reports running at once on one build never read each
# other's files (STA-1670, a half-written SPEF, was seen on r14's build)
proc report_parasitics {stage} {
    set shared $::env(OBJECTS_DIR)
    set ::env(OBJECTS_DIR) [file join $shared report_[pid]]
    file mkdir $::env(OBJECTS_DIR)
    source $::env(XPIC_ROOT)/flow/scripts/parasitics.tcl
    xpic_parasitics $stage
    file delete -force $::env(OBJECTS_DIR)
    set ::env(OBJECTS_DIR) $shared
}
