source $::env(XPIC_ROOT)/flow/scripts/sram_diodes.tcl

# crowding Metal2 slows detailed routing, so global routing leaves it room
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal Metal2-Metal5

# clock nets lose the tree's non-default rules, because under congestion the
# global router drops them itself one net per 30 rerouting rounds
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}
