source [file dirname [info script]]/common.tcl
read_libraries
read_verilog $::env(CHECK_NETLIST)
link_design xpic

set cells 0
foreach inst [get_cells *] {
    incr cells
    if {[get_property $inst liberty_cell] in {"" NULL}} {
        problem "instance [get_full_name $inst] of [get_property $inst ref_name] has no Liberty cell"
    }
}
puts "netlist: $cells instances"
compare_ports [linked_ports] [design_ports signal]
finish netlist
