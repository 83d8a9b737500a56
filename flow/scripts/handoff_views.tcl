read_db $::env(RESULTS_DIR)/$::env(XPIC_STAGE).odb
set block [ord::get_db_block]
set handoff $::env(XPIC_HANDOFF)

# fill cells hold no devices and stand in neither netlist; cells without
# signal pins, such as decaps, stand only in the one with supplies. Antenna
# diodes stay in both, because the SPEF has their pins
set fill {}
set passive {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] eq "CORE_SPACER"} {
            lappend fill [$master getName]
        }
        if {"SIGNAL" ni [lmap mterm [$master getMTerms] {$mterm getSigType}]} {
            lappend passive [$master getName]
        }
    }
}
write_verilog -remove_cells $passive $handoff/xpic.v
write_verilog -include_pwr_gnd -remove_cells $fill $handoff/xpic_pg.v

# port list that the read-back checks hold every view to
set ports [open $handoff/check/xpic.ports w]
foreach bterm [$block getBTerms] {
    puts $ports "[$bterm getName] [string tolower [$bterm getIoType]] [string tolower [$bterm getSigType]]"
}
close $ports
puts "handoff: netlists and [llength [$block getBTerms]] ports of $::env(XPIC_STAGE)"
