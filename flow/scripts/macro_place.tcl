set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# sram roles by instance name
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach role {deskew_x deskew_y capture_x capture_y} {
        if {[string match *${role}* [$inst getName]]} {
            set sram($role) $inst
        }
    }
}
foreach role {deskew_x deskew_y capture_x capture_y} {
    if {![info exists sram($role)]} {
        error "no SRAM instance for $role"
    }
}
set master [$sram(deskew_x) getMaster]
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]

# one sram against each corner of the core, pin edge toward the band between
# the rows: Y above, X below, deskew west, capture east. The pins of both
# ports interleave along the whole edge, so no orientation separates them
set plan [list \
    deskew_y $core_left [expr {$core_top - $height}] R0 \
    capture_y [expr {$core_right - $width}] [expr {$core_top - $height}] R0 \
    deskew_x $core_left $core_bottom MX \
    capture_x [expr {$core_right - $width}] $core_bottom MX]

foreach {role x y orient} $plan {
    place_macro -macro_name [$sram($role) getName] -location [list $x $y] -orientation $orient -exact
    $sram($role) setPlacementStatus FIRM
}

foreach {role x y orient} $plan {
    puts [format "sram %-10s %-22s %s at %.3f %.3f" $role [$sram($role) getName] $orient $x $y]
}
