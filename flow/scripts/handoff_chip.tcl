# a chip of one instance of the model, linked in sta, from {name direction}
# pairs of the block's signal ports
proc link_chip {ports} {
    set buses {}
    foreach pair $ports {
        lassign $pair name direction
        if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
            dict lappend buses $base $bit
        } else {
            dict set buses $name {}
        }
        dict set directions [regsub {\[\d+\]$} $name ""] $direction
    }
    set declarations {}
    set connections {}
    dict for {base bits} $buses {
        set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
        lappend declarations "  [dict get $directions $base] $range$base;"
        lappend connections ".$base\($base\)"
    }
    set wrapper [file tempfile netlist .v]
    puts $wrapper "module xpic_chip ([join [dict keys $buses] {, }]);"
    puts $wrapper [join $declarations \n]
    puts $wrapper "  xpic u_xpic ([join $connections {, }]);"
    puts $wrapper "endmodule"
    close $wrapper
    read_verilog $netlist
    link_design xpic_chip
    file delete $netlist
}
