# Yosys, which reads the netlist for sign-off's rtl and equivalence checks,
# refuses a cell and a net of one name. The flow's scripts name their nets
# apart from their cells, so any such pair is an error here
proc check_names {block} {
    set clashes {}
    foreach net [$block getNets] {
        if {[$block findInst [$net getName]] ne "NULL"} {
            lappend clashes [$net getName]
        }
    }
    if {[llength $clashes]} {
        error "name check: [llength $clashes] nets share the name of a cell: [lrange $clashes 0 9]"
    }
    puts "name check: no net shares the name of a cell"
}
