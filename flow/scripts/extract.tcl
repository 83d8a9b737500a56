# extraction of a routed stage in a session of its own, because extraction
# changes the router's patches in the database; writes the slow and fast
# SPEF and reports the timing on them
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(XPIC_STAGE)
set sdc $stage.sdc
if {![file exists $::env(RESULTS_DIR)/$sdc]} {
    set sdc 5_route.sdc
}
load_design $stage.odb $sdc
set_propagated_clock [all_clocks]
source $::env(XPIC_ROOT)/flow/scripts/parasitics.tcl
xpic_parasitics $stage

foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "%s %s: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f (ns)" $stage $corner \
        [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
        [expr {[sta::worst_slack_scene $scene min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
}
report_checks -path_delay max -group_path_count 10 -format end -scenes slow
report_checks -path_delay min -group_path_count 10 -format end -scenes fast
report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 3
