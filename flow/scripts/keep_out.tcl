set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]

# keep-out around each sram, narrower on its pin edge so that the read and
# write registers can sit close to the pins
set pin_halo 4.0
set halo 10.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set orient [$inst getOrient]
    set south [expr {$orient eq "R0" ? $pin_halo : $halo}]
    set north [expr {$orient eq "MX" ? $pin_halo : $halo}]
    set left [expr {max($core_left, [ord::dbu_to_microns [$box xMin]] - $halo)}]
    set right [expr {min($core_right, [ord::dbu_to_microns [$box xMax]] + $halo)}]
    set bottom [expr {max($core_bottom, [ord::dbu_to_microns [$box yMin]] - $south)}]
    set top [expr {min($core_top, [ord::dbu_to_microns [$box yMax]] + $north)}]
    create_blockage -region [list $left $bottom $right $top]
    puts [format "keep-out %-22s %s %.2f %.2f %.2f %.2f" [$inst getName] $orient $left $bottom $right $top]
}

# channels between the srams of a pair are dead ends for routing, because
# Metal4 cannot cross an sram. global placement keeps logic out of them, so
# that only the wires to the sram pins and their buffers run inside.
foreach {lower upper} {u_deskew_x u_deskew_y u_capture_x u_capture_y} {
    set lower_box [[$block findInst $lower/u_macro] getBBox]
    set upper_box [[$block findInst $upper/u_macro] getBBox]
    set left [ord::dbu_to_microns [expr {max([$lower_box xMin], [$upper_box xMin])}]]
    set right [ord::dbu_to_microns [expr {min([$lower_box xMax], [$upper_box xMax])}]]
    set bottom [expr {[ord::dbu_to_microns [$lower_box yMax]] + $pin_halo}]
    set top [expr {[ord::dbu_to_microns [$upper_box yMin]] - $pin_halo}]
    create_blockage -region [list $left $bottom $right $top] -soft
    puts [format "channel %s-%s soft blockage %.2f %.2f %.2f %.2f" $lower $upper $left $bottom $right $top]
}
