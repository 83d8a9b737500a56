read_liberty $::env(POWER_LIBERTY)
read_db $::env(POWER_DESIGN)

# fill, tap and decap cells have no signal pin and need no model
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}]] {
    set signals 0
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {$signals == 0} {
        lappend physical $master
    } elseif {![string match RM_IHPSG13_* $master] && [sta::find_liberty_cell $master] eq ""} {
        error "cell $master has pins but no Liberty model"
    }
}
if {[llength $physical]} {
    puts "netlist: cells without signal pins left out: $physical"
}
write_verilog -remove_cells $physical $::env(POWER_NETLIST)
