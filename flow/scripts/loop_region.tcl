if {!$::env(XPIC_LOOP_BLOCK)} {
    return
}
set block [ord::get_db_block]

# cells of the loop unit and their area
set cells {}
set area 0.0
foreach inst [$block getInsts] {
    if {![string match u_dfe_loop/* [$inst getName]]} {
        continue
    }
    lappend cells $inst
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
if {![llength $cells]} {
    error "loop region: no cell of u_dfe_loop"
}

# block at the die centre, shaped like the core, at XPIC_LOOP_DENSITY
set site_width 0.48
set row_height 3.78
set core [$block getCoreArea]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]
set height [expr {sqrt($area / $::env(XPIC_LOOP_DENSITY) * $core_height / $core_width)}]
set height [expr {ceil($height / $row_height) * $row_height}]
set width [expr {ceil($area / $::env(XPIC_LOOP_DENSITY) / $height / $site_width) * $site_width}]
set left [expr {[ord::dbu_to_microns [$core xMin]] + round(($core_width - $width) / 2 / $site_width) * $site_width}]
set bottom [expr {[ord::dbu_to_microns [$core yMin]] + round(($core_height - $height) / 2 / $row_height) * $row_height}]
set box [lmap value [list $left $bottom [expr {$left + $width}] [expr {$bottom + $height}]] {ord::microns_to_dbu $value}]
puts [format "loop region: %d cells, %.0f um2, %.1f x %.1f um at (%.1f %.1f), density %.2f" \
    [llength $cells] $area $width $height $left $bottom [expr {$area / ($width * $height)}]]

# the placer mishandles a region beside fixed macros (negative density, then
# GPL-0305), so the loop cells are packed into the block rows in their
# present order and held FIRM through global placement; loop_fence.tcl
# releases them
lassign $box box_left box_bottom box_right box_top
set rows [expr {int(round($height / $row_height))}]
set order [lsort -real -index 1 [lmap inst $cells {list $inst [lindex [$inst getLocation] 1] [lindex [$inst getLocation] 0]}]]
set row_area [expr {$area / $rows}]
set row 0
set members {}
set filled 0.0
foreach entry $order {
    set master [[lindex $entry 0] getMaster]
    lappend members $entry
    set filled [expr {$filled + [ord::dbu_to_microns [$master getWidth]] * $row_height}]
    if {$filled < $row_area && $entry ne [lindex $order end]} {
        continue
    }

    # spread the row's cells evenly along it, in their x order
    set members [lsort -real -index 2 $members]
    set used [tcl::mathop::+ {*}[lmap member $members {[[lindex $member 0] getMaster] getWidth}]]
    set gap [expr {max(0, ($box_right - $box_left - $used) / double([llength $members]))}]
    set x [expr {$box_left + $gap / 2}]
    set y [expr {$box_bottom + min($row, $rows - 1) * [ord::microns_to_dbu $row_height]}]
    foreach member $members {
        set inst [lindex $member 0]
        set site [ord::microns_to_dbu $site_width]
        $inst setLocation [expr {$box_left + int(($x - $box_left) / $site) * $site}] $y
        $inst setPlacementStatus FIRM
        set x [expr {$x + [[$inst getMaster] getWidth] + $gap}]
    }
    incr row
    set members {}
    set filled 0.0
}
