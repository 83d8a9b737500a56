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
