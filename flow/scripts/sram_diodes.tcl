# The SRAM's abstract carries no antenna values, so the router and the
# antenna check cannot see the gates behind its input pins, nor the long
# wires that its outputs may drive into a gate. An antenna diode goes beside
# each SRAM input pin and beside each cell input that an SRAM output drives;
# the cells are then legalized.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode eq "NULL"} {
    error "sram diodes: no sg13g2_antennanp master"
}
set halo [ord::microns_to_dbu 12]
set count 0

proc sram_diode {block diode net x y name} {
    set inst [odb::dbInst_create $block $diode $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            error "sram diodes: pin [$inst getName]/[[$iterm getMTerm] getName] has no shape"
        }
        if {[$iterm isInputSignal]} {
            # outside the macro's halo, on the side that the pin faces
            set y [expr {$y - [$box yMin] < [$box yMax] - $y ? [$box yMin] - $halo : [$box yMax] + $halo}]
            sram_diode $block $diode $net $x $y "sram_diode_[incr count]"
        } elseif {[$iterm isOutputSignal]} {
            foreach sink [$net getITerms] {
                set cell [$sink getInst]
                if {![$sink isInputSignal] || [[$cell getMaster] isBlock]} {
                    continue
                }
                lassign [$cell getLocation] x y
                sram_diode $block $diode $net $x $y "sram_diode_[incr count]"
            }
        }
    }
}
if {$count == 0} {
    error "sram diodes: no SRAM pin found"
}
puts "sram diodes: $count antenna diodes placed"
global_connect
detailed_placement
check_placement -verbose
