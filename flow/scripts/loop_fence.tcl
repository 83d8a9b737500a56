if {!$::env(XPIC_LOOP_BLOCK)} {
    return
}
set block [ord::get_db_block]

# loop cells free again, fenced into their block for legalisation; the region
# is inclusive, so repair and clock buffers may also sit in it
set cells {}
set box {}
foreach inst [$block getInsts] {
    if {[string match u_dfe_loop/* [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
        lappend cells $inst
        set bounds [$inst getBBox]
        set box [expr {[llength $box] ? [list [expr {min([$bounds xMin], [lindex $box 0])}] [expr {min([$bounds yMin], [lindex $box 1])}] \
            [expr {max([$bounds xMax], [lindex $box 2])}] [expr {max([$bounds yMax], [lindex $box 3])}]] \
            : [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]}]
    }
}
if {![llength $cells]} {
    error "loop fence: no held cell of u_dfe_loop"
}
set region [odb::dbRegion_create $block loop]
$region setRegionType INCLUSIVE
odb::dbBox_create $region {*}$box
set group [odb::dbGroup_create $region loop]
foreach inst $cells {
    $group addInst $inst
}
puts "loop fence: [llength $cells] cells in [lmap value $box {ord::dbu_to_microns $value}] um"
